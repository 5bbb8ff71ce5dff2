# Clock insertion and skew from the top's clk pin to every sink, through the
# partitions, on the routed databases

source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/stages.tcl

# Limits of the specification (Budgets, Clock insertion), in ps
set insertion_limit(clk) 595
set insertion_limit(clk_axi) 714
set skew_limit 100

load_built_stage final
extract_routed

set failures 0
proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
    incr failures
  }
}

# Early and late arrival of the rising edge of a clock at a pin or port
proc arrival {scene object} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $object}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> clock early late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

# Each partition's own register arrivals, measured on its routed database
# from its clock pin
proc partition_sinks {master} {
  set file $::env(FLOW_BUILD)/$master/final/$master.clock_arrivals.rpt
  if {![file exists $file]} {
    error "no clock arrivals of $master: $file is missing"
  }
  set channel [open $file]
  set sinks {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is double [lindex $line 3]] || ![string is double [lindex $line 4]]} {
      error "unreadable line in $file: $line"
    }
    lassign $line scene clock pin early late
    dict lappend sinks $scene [list $pin $early $late]
  }
  close $channel
  if {[dict size $sinks] == 0} {
    error "$file lists no sinks"
  }
  return $sinks
}

set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $partitions} {
    lappend partition_pins [list [$inst getName] $master]
  }
}
if {[llength $partition_pins] != 5} {
  error "expected 5 partitions, found [llength $partition_pins]"
}
set own_sinks {}
foreach {master} $partitions {
  set own_sinks [dict merge $own_sinks [dict create $master [partition_sinks $master]]]
}

foreach scene [string tolower $stage_corners] {
  # sinks of each clock: name, early and late arrival from the clk pin
  set sinks {}
  dict for {clock pins} [register_clock_arrivals $scene] {
    dict for {pin times} $pins {
      set inst [lindex [split $pin /] 0]
      if {[lsearch -exact -index 0 $partition_pins $inst] >= 0} {
        continue
      }
      dict lappend sinks $clock [list $pin {*}$times]
    }
  }
  set top_sinks [dict size $sinks]
  foreach entry $partition_pins {
    lassign $entry inst master
    set at_pin [arrival $scene [get_pins $inst/clk]]
    if {![dict exists $at_pin clk]} {
      error "no arrival of clk at $inst/clk in scene $scene"
    }
    lassign [dict get $at_pin clk] pin_early pin_late
    if {![dict exists $own_sinks $master $scene]} {
      error "no $scene sinks of $master"
    }
    foreach sink [dict get $own_sinks $master $scene] {
      lassign $sink pin early late
      dict lappend sinks clk [list $inst/$pin [expr {$pin_early + $early}] [expr {$pin_late + $late}]]
    }
    puts [format "CLOCK %s %s pin %.1f to %.1f ps" $scene $inst $pin_early $pin_late]
  }

  # The forwarded clock counts for insertion but is no register. At its port
  # the timer names the edge after the clock defined there.
  set forwarded [arrival $scene [get_ports s_axil_aclk]]
  if {![dict exists $forwarded s_axil_aclk]} {
    error "no arrival of s_axil_aclk at its port in scene $scene"
  }
  lassign [dict get $forwarded s_axil_aclk] port_early port_late
  puts [format "CLOCK %s s_axil_aclk port %.1f to %.1f ps" $scene $port_early $port_late]

  foreach clock {clk clk_axi} {
    if {![dict exists $sinks $clock]} {
      error "no sinks of $clock in scene $scene"
    }
    set latest -1e9
    set latest_pin ""
    set middles {}
    foreach sink [dict get $sinks $clock] {
      lassign $sink pin early late
      if {$late > $latest} {
        set latest $late
        set latest_pin $pin
      }
      lappend middles [list $pin [expr {($early + $late) / 2.0}]]
    }
    if {$clock eq "clk_axi" && $port_late > $latest} {
      set latest $port_late
      set latest_pin s_axil_aclk
    }
    set middles [lsort -real -index 1 $middles]
    lassign [lindex $middles 0] first_pin first
    lassign [lindex $middles end] last_pin last
    check "insertion $scene $clock" [expr {$latest <= $insertion_limit($clock)}] \
      [format "%.1f ps at %s, limit %d, %d sinks" $latest $latest_pin $insertion_limit($clock) [llength $middles]]
    check "skew $scene $clock" [expr {$last - $first <= $skew_limit}] \
      [format "%.1f ps, from %s (%.1f) to %s (%.1f), limit %d" [expr {$last - $first}] $first_pin $first $last_pin $last $skew_limit]
  }
}

if {$failures > 0} {
  puts "FAIL clock insertion: $failures checks failed"
  exit 1
}
puts "PASS clock insertion"
