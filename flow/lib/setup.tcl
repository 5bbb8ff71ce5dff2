# Libraries, design and settings shared by every stage

set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(FLOW_PLATFORM)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

# Stage whose abstracts of the partitions the top reads
set partition_stage [expr {[info exists ::env(FLOW_PARTITION_STAGE)] ? $::env(FLOW_PARTITION_STAGE) : "place"}]

set_thread_count 6

set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
set partitions {}
if {$level eq "gsch_top"} {
  set partitions {gsch_slice gsch_engine}
}

proc read_physical {} {
  global platform macro_masters partitions partition_stage
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach partition $partitions {
    read_lef $::env(FLOW_BUILD)/$partition/$partition_stage/$partition.lef
  }
}

# Every macro view is typical only, so the same file serves each corner.
# With a list of corners, each gets its own scene.
proc read_timing {{scenes {}}} {
  global platform macro_masters partitions corner partition_stage
  set named [expr {[llength $scenes] > 0}]
  if {$named} {
    define_corners {*}[string tolower $scenes]
  } else {
    set scenes [list $corner]
  }
  set dir $platform/lib/NLDM
  foreach scene $scenes {
    set option [expr {$named ? [list -corner [string tolower $scene]] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        read_liberty {*}$option $dir/asap7sc7p5t_[string map [list % ${vt}_${scene}_nldm] $group]
      }
    }
    foreach master $macro_masters {
      read_liberty {*}$option $dir/$master.lib
    }
    foreach partition $partitions {
      read_liberty {*}$option $::env(FLOW_BUILD)/$partition/$partition_stage/$partition.[string tolower $scene].lib
    }
  }
}

proc read_constraints {} {
  global platform level
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  set_extraction_rules_file $platform/rcx_patterns.rules
  if {$level eq "gsch_top"} {
    # The platform leaves M8 and M9 without resistance, which stops the
    # supply analysis. These are sign-off's extraction values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Hold repair keeps 21 ps more in hand at the core clock's inputs. They
    # lose about that much in flat timing, where the mean clock arrival that
    # their budgets count from takes in the partitions' earlier sinks.
    set_input_delay {*}[at_mean_arrival clk] -min -21 -add_delay \
      [get_ports {rst_n arr_valid arr_data* gnt_ready scan_in* scan_en}]

    # The speed grade's AXI4-Lite inputs keep 40 ps more of hold in hand.
    # Its timing model loses 22 to 39 ps of their hold to clock pessimism
    # that a model cannot remove, and must still meet hold at FF with a
    # minimum input delay of 0 in the chip. Setup leaves about 900 ps there.
    if {[info exists ::env(FLOW_GRADE)]} {
      set_input_delay -clock s_axil_aclk -min -40 -add_delay [get_ports s_axil_* -filter "direction == input"]
    }
  }
}

# Repairs keep off the cells that the platform bars, and off flops without
# a scan twin.
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
}

proc load_netlist {} {
  global level
  read_physical
  read_timing
  read_verilog $::env(FLOW_NETLIST)
  link_design $level
  read_constraints
  set_cell_choice
}

proc load_stage {stage {scenes {}}} {
  global level results
  read_physical
  read_timing $scenes
  read_db $results/$stage/$level.odb
  read_constraints
  set_cell_choice
}

proc save_stage {stage} {
  global level results
  file mkdir $results/$stage
  write_db $results/$stage/$level.odb
  write_def $results/$stage/$level.def
  write_verilog $results/$stage/$level.v
}

# One line a path: slack, logic depth, and how the delay splits between the
# launch, cells and wires, with the slowest stage.
proc path_summary {file count args} {
  set channel [open $file w]
  puts $channel [format "%-9s %-5s %-7s %-7s %-7s %-34s %-40s %s" slack depth launch cells wires slowest_stage startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    set cells 0.0
    set wires 0.0
    set depth 0
    set slowest ""
    set slowest_delay 0.0
    set input_arrival $launch
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        set delay [expr {$arrival - $input_arrival}]
        set cells [expr {$cells + $delay}]
        incr depth
        if {$delay > $slowest_delay} {
          set slowest_delay $delay
          set slowest "[get_property [get_cells -of_objects $pin] ref_name]:[format %.0f $delay]"
        }
      } else {
        set wires [expr {$wires + $arrival - $previous}]
        set input_arrival $arrival
      }
      set previous $arrival
    }
    puts $channel [format "%-9.1f %-5d %-7.1f %-7.1f %-7.1f %-34s %-40s %s" [get_property $path_end slack] $depth $launch $cells $wires \
      $slowest [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  close $channel
}

proc report_stage_timing {stage} {
  global level results
  set file $results/$stage/$level.timing.rpt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout input_pin} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  path_summary $results/$stage/$level.paths.rpt 30
  path_summary $results/$stage/$level.register_paths.rpt 30 -from [all_registers -clock_pins]
  set channel [open $results/$stage/$level.summary.rpt w]
  puts $channel [format "worst_slack_ns %.4f" [expr {$worst / 1000.0}]]
  puts $channel [format "total_negative_slack_ns %.3f" [expr {$total / 1000.0}]]
  close $channel
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_design_area
}
