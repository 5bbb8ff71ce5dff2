# Worst setup and hold slack of every port of a hand-off level under one SDC

set platform $::env(CHECK_PLATFORM)
set level $::env(CHECK_LEVEL)
set suffix [expr {[info exists ::env(CHECK_SUFFIX)] ? $::env(CHECK_SUFFIX) : ""}]
set views $::env(CHECK_VIEWS)
set sdc $::env(CHECK_SDC)
set kind $::env(CHECK_KIND)
set corner $::env(CHECK_CORNER)
if {[llength $corner] != 1} {
  error "port_slack: one corner a session, got '$corner'"
}
set name [string tolower $corner]
set output $::env(CHECK_OUTPUT)
file delete -force $output
set_thread_count $::env(CHECK_THREADS)

set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
set partitions [expr {$level eq "gsch_top" ? [list gsch_slice$suffix gsch_engine$suffix] : {}}]

# The kit's views and the partitions' hand-off views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach partition $partitions {
  read_lef $views/$partition.lef
}

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach partition $partitions {
  read_liberty $views/$partition.$name.lib
}

read_db $views/$level$suffix.odb
read_spef $views/$level$suffix.$name.spef

# Constraints
# The project's constraints measure their port budgets on the built tree.
# The hand-off SDC must stand alone: it may raise no warning while it is
# read, must not bring the helper in, and must propagate every clock itself.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
if {$kind eq "project"} {
  set ::clock_tree_built 1
}
with_output_to_variable messages { read_sdc $sdc }
puts $messages
if {$kind eq "handoff"} {
  set warnings [regexp -all -inline -line -nocase {^.*(?:warning|error).*$} $messages]
  if {[llength $warnings] > 0} {
    error "port_slack: reading $sdc gave [join $warnings {; }]"
  }
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      error "port_slack: $sdc defined $command"
    }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      error "port_slack: $sdc leaves clock [get_full_name $clock] ideal"
    }
  }
} else {
  set_propagated_clock [all_clocks]
}

# Worst slack, or none where no constrained path passes
proc worst {side args} {
  set slack none
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set value [get_property $path_end slack]
    if {$slack eq "none" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq "none"} {
    return none
  }
  format %.4f $slack
}

set checks {setup max hold min}
set lines [list "session $kind [llength [concat [all_inputs] [all_outputs]]] ports, corner $corner" "sdc $sdc" "database $views/$level$suffix.odb"]
foreach {check side} $checks {
  lappend lines "all $check $name [worst $side]"
}
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  set selection [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
  foreach {check side} $checks {
    lappend lines "port [get_full_name $port] $direction $check $name [worst $side {*}$selection]"
  }
}
lappend lines end

set channel [open $output.new w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $output.new $output
puts "port_slack: [expr {[llength $lines] - 4}] figures in $output"
