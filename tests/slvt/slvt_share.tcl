# Share of SLVT cells in a netlist or DEF
#   tclsh slvt_share.tcl FILE [LIMIT_PCT]
# Taps, fillers, decaps, macros and partitions have no flavour and are not counted.

proc fail {message} {
  puts "FAIL slvt_share: $message"
  exit 1
}

proc count_cell {master} {
  global counts uncounted
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr uncounted physical
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr uncounted $master
  }
}

# DEF: every component of the COMPONENTS section, whose count is checked
# against its header
proc read_def {channel} {
  set declared -1
  set found 0
  set inside 0
  set ended 0
  set complete 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*END\s+DESIGN} $line]} {
      set complete 1
    }
    if {!$inside} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {$ended} {
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set ended 1
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      count_cell $master
      incr found
    }
  }
  if {$declared < 0 || !$ended} {
    fail "no complete COMPONENTS section"
  }
  if {!$complete} {
    fail "the DEF ends before END DESIGN"
  }
  if {$found != $declared} {
    fail "COMPONENTS declares $declared components, $found were read"
  }
}

# Verilog netlist: every cell instance in every module of the file
proc read_netlist {channel} {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  set modules 0
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+\S} $line]} {
      set module $line
      incr modules
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module ""
      continue
    }
    if {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> master]
        && [lsearch -exact $keywords $master] < 0} {
      count_cell $master
    }
  }
  if {$modules == 0} {
    fail "no module in the netlist"
  }
  if {$module ne ""} {
    fail "the netlist ends inside a module"
  }
}

lassign $argv file limit
if {$file eq "" || [llength $argv] > 2} {
  fail "usage: slvt_share.tcl FILE \[LIMIT_PCT\]"
}
if {$limit eq ""} {
  set limit 25
}
if {![string is double -strict $limit]} {
  fail "limit '$limit' is not a number"
}
if {![file readable $file]} {
  fail "cannot read $file"
}

set counts {SL 0 L 0 R 0}
set uncounted {}
set channel [open $file]
if {[string match *.def $file]} {
  read_def $channel
} else {
  read_netlist $channel
}
close $channel

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  fail "no standard cells found in $file"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]

puts "slvt_share: $file"
puts [format "  %-10s %8s" flavour cells]
foreach flavour {SL L R} {
  puts [format "  %-10s %8d" $flavour [dict get $counts $flavour]]
}
dict for {master count} $uncounted {
  puts "  not counted: $count $master"
}
puts [format "FIGURE slvt_share_pct %.1f" $share]
if {$share > $limit} {
  puts [format "FAIL slvt_share: %.1f%% of %d cells are SLVT, above %s%%" $share $total $limit]
  exit 1
}
puts [format "PASS slvt_share: %.1f%% of %d cells are SLVT, limit %s%%" $share $total $limit]
