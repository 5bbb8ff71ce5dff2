# Flat timing of gsch_top with the routed partitions linked as modules

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set inputs_dir $::env(FLAT_INPUTS)
set platform $::env(FLOW_PLATFORM)
set reports $::env(FLAT_REPORTS)
set run $mode.$corner
set started [clock seconds]
file mkdir $reports
file delete -force $reports/$run.result

set levels {gsch_slice gsch_engine gsch_top}
set instances {u_slice0 gsch_slice u_slice1 gsch_slice u_slice2 gsch_slice u_slice3 gsch_slice u_engine gsch_engine}
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}

# Inputs
# The layout flow writes its final files in place, so a copy taken while a
# level is rebuilt can be cut short. Each file must end as its format ends.
set inputs [list $::env(FLAT_SDC)]
foreach level $levels {
  lappend inputs $inputs_dir/$level.v $inputs_dir/$level.spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat timing: $file is missing"
  }
}
foreach level $levels {
  foreach {extension last} {v endmodule spef *END} {
    set channel [open $inputs_dir/$level.$extension]
    seek $channel -200 end
    set tail [string trim [read $channel]]
    close $channel
    if {[lindex [split $tail "\n"] end] ne $last} {
      error "flat timing: $inputs_dir/$level.$extension is incomplete"
    }
  }
}

# Libraries of the corner
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Netlists
# The partitions are linked from their own netlists, so no partition Liberty
# may be read. Only fill, decap and tap cells may stay black boxes.
foreach level $levels {
  read_verilog $inputs_dir/$level.v
}
with_output_to_variable link_log { link_design gsch_top }
puts $link_log
set black_boxes {}
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(DECAP|FILLER|TAPCELL)} $module]} {
    lappend black_boxes $module
  }
}

# Parasitics before the constraints
# The port budgets are set from the mean clock arrival when the SDC is read,
# so the wires must already be annotated then. Each SPEF is read once,
# because a second read of the top's after the SDC breaks the nets that
# cross into the partitions (702 partially annotated drivers) and leaves the
# port arrivals as they were.
read_spef $inputs_dir/gsch_top.spef
foreach {instance master} $instances {
  read_spef -path $instance $inputs_dir/$master.spef
}

# Constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# In shift the SDC holds scan_en at 1, which reaches every clock gate's SE.
# The timer then drops the gates' unconditional clock arc in favour of the
# conditional fall arc, and every register behind a gate loses its clock.
# The gates' SE is held at 0 instead, which lets the clock through on the
# same arcs and times their enable checks as well.
if {$mode eq "shift"} {
  set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  set_case_analysis 0 $gate_pins
  puts "flat timing: SE held at 0 on [llength $gate_pins] clock gates"
}

# The SRAM views are typical only, so their own arcs get 10%, as in the
# partitions' constraints.
set macro_cells [get_lib_cells [lmap master $macro_masters { string cat */$master }]]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Annotation
# Carry outputs and unused SRAM bits drive nets with no load, which have no
# wires and so no SPEF entry. Only a driver with a load counts as missing.
with_output_to_variable annotation_log { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation_log -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation_log -> partial_drivers]} {
  error "flat timing: unreadable annotation report"
}
set unannotated {}
set listing [lindex [split $annotation_log "\n"] 0]
foreach line [lrange [split $annotation_log "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "flat timing: unannotated driver $name not found"
  }
  set loads 0
  set connected [[get_nets -of_objects $pin] connected_pin_iterator]
  while {[$connected has_next]} {
    if {[[$connected next] is_load]} {
      incr loads
    }
  }
  $connected finish
  if {$loads > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] + $partial_drivers == 0 && $unannotated_drivers > 0} {
  puts "flat timing: $unannotated_drivers unannotated drivers, none with a load"
}

# Slack of the session's corner
set setup_slack [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# Constraint checks
with_output_to_variable setup_log { check_setup -verbose }
set unconstrained 0
if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $setup_log -> count]} {
  set unconstrained $count
}
set setup_problems [llength [regexp -all -inline -line {^Warning: There (?:are|is) \d+.*$} $setup_log]]

# Level of a pin or port: the partition instance, or the top
proc level_of {object} {
  set name [get_full_name $object]
  if {[regexp {^(u_slice\d|u_engine)/} $name -> instance]} {
    return $instance
  }
  return top
}

# A path through an SRAM rests on its typical view and is an estimate.
proc path_line {path_end} {
  global macro_masters
  set estimate ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      set estimate " (estimate)"
      break
    }
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  format "%9.1f  %-8s %-8s %s -> %s%s" [get_property $path_end slack] [level_of $start] [level_of $end] \
    [get_full_name $start] [get_full_name $end] $estimate
}

# Worst paths
set channel [open $reports/$run.rpt w]
puts $channel "Flat timing of gsch_top, mode $mode, corner $corner"
puts $channel ""
puts $channel "Inputs"
foreach file $inputs {
  puts $channel "  [clock format [file mtime $file] -format {%Y-%m-%d %H:%M:%S} -gmt 1]  $file"
}
puts $channel ""
puts $channel [format "setup %.1f ps, TNS %.1f ps" $setup_slack $setup_tns]
puts $channel [format "hold %.1f ps, TNS %.1f ps" $hold_slack $hold_tns]
puts $channel "unannotated drivers with a load: [llength $unannotated] (of $unannotated_drivers unannotated, $partial_drivers partially)"
foreach name $unannotated {
  puts $channel "  $name"
}
puts $channel "unconstrained endpoints: $unconstrained"
puts $channel "other check_setup warnings: [expr {$setup_problems - ($unconstrained > 0)}]"
puts $channel [string trim $setup_log]
puts $channel "black boxes other than fill, decap and taps: [llength $black_boxes] $black_boxes"
# The port budgets count from the mean arrival over every register of clk,
# which flat includes the partitions' own. The top's own timing counts its
# registers alone.
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  set middle [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  dict lappend arrivals [level_of $pin] $middle
}
set everything [concat {*}[dict values $arrivals]]
puts $channel [format "mean arrival of clk: %.1f ps over %d registers, %.1f ps over the top's %d" \
  [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}] [llength $everything] \
  [expr {[tcl::mathop::+ {*}[dict get $arrivals top]] / [llength [dict get $arrivals top]]}] [llength [dict get $arrivals top]]]
foreach side {max min} {
  puts $channel ""
  puts $channel "Worst [expr {$side eq "max" ? "setup" : "hold"}] paths (slack ps, start level, end level)"
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $channel [path_line $path_end]
  }
}

# Boundary paths
# Each class is the worst path that crosses that boundary, found through the
# partitions' hierarchical pins. The clock pins are left out, since only the
# clock tree passes them.
set engine_inputs {}
set engine_outputs {}
set slice_inputs {}
set slice_outputs {}
foreach {instance master} $instances {
  set side [expr {$master eq "gsch_engine" ? "engine" : "slice"}]
  foreach pin [get_pins $instance/*] {
    if {[string match */clk [get_full_name $pin]]} {
      continue
    }
    lappend ${side}_[expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
  }
}
set top_starts {}
set top_ends {}
foreach pin [all_registers -clock_pins] {
  if {[level_of $pin] eq "top"} {
    lappend top_starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[level_of $pin] eq "top"} {
    lappend top_ends $pin
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend top_starts $port
  }
}
set top_ends [concat $top_ends [all_outputs]]

set crossings [list \
  "engine to slice" [list -through $engine_outputs -through $slice_inputs] \
  "slice to engine" [list -through $slice_outputs -through $engine_inputs] \
  "top to engine" [list -from $top_starts -through $engine_inputs] \
  "engine to top" [list -through $engine_outputs -to $top_ends] \
  "top to slice" [list -from $top_starts -through $slice_inputs] \
  "slice to top" [list -through $slice_outputs -to $top_ends]]
set missing_crossings {}
set crossing_lines {}
set detail $reports/$run.boundary.rpt
file delete $detail
foreach {crossing selection} $crossings {
  foreach side {max min} {
    set path_end [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {[llength $path_end] == 0} {
      lappend missing_crossings "$crossing $check"
      lappend crossing_lines [format "%-16s %-5s no path" $crossing $check]
      continue
    }
    lappend crossing_lines [format "%-16s %-5s %s" $crossing $check [path_line [lindex $path_end 0]]]
    set heading [open $detail a]
    puts $heading "$crossing, $check"
    close $heading
    report_checks -path_delay $side {*}$selection -fields {slew capacitance fanout} -digits 1 >> $detail
  }
}
puts $channel ""
puts $channel "Boundary paths (slack ps, start level, end level)"
puts $channel [join $crossing_lines "\n"]

# Full reports of the worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 > $reports/$run.paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 1 >> $reports/$run.paths.rpt

# Verdict
# No constrained path at all leaves the slack at the timer's infinity, which
# must not read as a pass.
set faults {}
foreach {name value} [list setup $setup_slack hold $hold_slack] {
  if {abs($value) > 1e20} {
    lappend faults "no $name paths"
  } elseif {$value < 0} {
    lappend faults "negative $name slack"
  }
}
if {[llength $unannotated] > 0 || $partial_drivers > 0} {
  lappend faults "unannotated nets"
}
if {$unconstrained > 0} {
  lappend faults "unconstrained endpoints"
}
if {$setup_problems > ($unconstrained > 0)} {
  lappend faults "check_setup warnings"
}
if {[llength $black_boxes] > 0} {
  lappend faults "cells without Liberty"
}
if {[llength $missing_crossings] > 0} {
  lappend faults "no path for [join $missing_crossings {, }]"
}
set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL ([join $faults {, }])"}]
set elapsed [expr {[clock seconds] - $started}]
puts $channel ""
puts $channel "$verdict in $elapsed s"
close $channel

set result [open $reports/$run.result w]
puts $result [format "%-6s %-6s %9.1f %11.1f %8.1f %10.1f %11d %13d %6d  %s" $mode $corner \
  $setup_slack $setup_tns $hold_slack $hold_tns [expr {[llength $unannotated] + $partial_drivers}] $unconstrained $elapsed $verdict]
close $result
