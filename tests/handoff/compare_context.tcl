# Judge the AXI4-Lite slack of the timing model in its chip context against the routed top

# The folder of figures holds port_timing.tcl's block_context.CORNER.txt and
# model_context.CORNER.txt files.
lassign $argv revision figures corners differences report floors
set corners [string tolower $corners]
set limit 5.0
set failures {}

proc fail {text} {
  global failures
  lappend failures "FAIL $text"
}

# slack(KIND,CORNER,PORT,CHECK) = {slack relation clocks far_end}
proc read_figures {kind corner} {
  global figures ports slack sessions loaded forwarded
  set file $figures/$kind.$corner.txt
  set ports($kind,$corner) {}
  set loaded($kind,$corner) 0
  if {![file readable $file]} {
    fail "figures missing: $file"
    return
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {![string match "SESSION *" [lindex $lines 0]] || [lindex $lines end] ne "END"} {
    fail "figures incomplete: $file"
    return
  }
  set sessions($kind,$corner) [lrange [lindex $lines 0] 1 end]
  set loaded($kind,$corner) 1
  foreach line [lrange $lines 1 end-1] {
    if {[regexp {^PORT (s_axil_\S+) (input|output)$} $line -> port direction]} {
      lappend ports($kind,$corner) $port
      set ::direction($port) $direction
    } elseif {[regexp {^FORWARDED (\S+) (arc|none|port)$} $line -> clock how]} {
      set forwarded($kind,$corner) [list $clock $how]
    } elseif {[regexp {^SLACK (s_axil_\S+) (setup|hold) (-?\d+\.\d+|none) (-?\d+|path_delay|-) (\S+) (\S+)$} $line -> port check value relation clocks far]} {
      set slack($kind,$corner,$port,$check) [list $value $relation $clocks $far]
    } else {
      fail "unparsed line in $file: $line"
    }
  }
  if {![info exists forwarded($kind,$corner)]} {
    fail "no forwarded clock in $file"
  }
}

foreach corner $corners {
  foreach kind {block_context model_context} {
    read_figures $kind $corner
  }
}

# Listed differences: port pattern (only * is special), check, corner where
# the bound holds at one corner only, bound in ps with the sign of the
# difference, cause
set listed {}
if {![file readable $differences]} {
  fail "list of differences missing: $differences"
} else {
  set channel [open $differences]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(s_axil_\S+)\s+(setup|hold)\s+(?:(SS|TT|FF)\s+)?([-+]?\d+(?:\.\d+)?)\s+(\S.*)$} $line -> pattern check corner bound cause]} {
      fail "unparsed line in $differences: $line"
      continue
    }
    lappend listed [list $pattern $check $bound $cause [string tolower $corner]]
  }
  close $channel
}
array set used {}

proc listed_entry {port check corner} {
  global listed
  set index 0
  foreach entry $listed {
    lassign $entry pattern entry_check - - entry_corner
    if {$entry_check eq $check && $entry_corner in [list "" $corner]
        && [string match [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern] $port]} {
      return $index
    }
    incr index
  }
  return -1
}

# The forwarded clock must leave the model through an arc from clk, as it
# leaves the block through its tree.
foreach corner $corners {
  if {[info exists forwarded(model_context,$corner)] && [lindex $forwarded(model_context,$corner) 1] ne "arc"} {
    fail "[string toupper $corner]: the model has no arc from clk to s_axil_aclk, so [lindex $forwarded(model_context,$corner) 0] has no delay at the pin"
  }
}

# Ports on both sides
set all_ports {}
foreach corner $corners {
  if {!$loaded(block_context,$corner) || !$loaded(model_context,$corner)} {
    continue
  }
  set block_ports [lsort $ports(block_context,$corner)]
  set model_ports [lsort $ports(model_context,$corner)]
  if {$block_ports ne $model_ports} {
    fail "[string toupper $corner]: the AXI4-Lite ports differ, block [llength $block_ports], model [llength $model_ports]"
  }
  set all_ports [lsort -unique [concat $all_ports $block_ports $model_ports]]
}
if {[llength $all_ports] == 0} {
  fail "no AXI4-Lite port in the figures"
}

# Slack difference, model with the context less block, and the relation of
# launch and capture edge on each side
set rows {}
set above {}
set judged 0
set relations 0
array set largest {}
foreach port $all_ports {
  foreach check {setup hold} {
    set cells {}
    set verdict ok
    foreach corner $corners {
      set key $corner,$port,$check
      if {!$loaded(block_context,$corner) || !$loaded(model_context,$corner)} {
        lappend cells - - - - -
        set verdict FAIL
        continue
      }
      foreach kind {model_context block_context} {
        if {![info exists slack($kind,$key)]} {
          fail "port $port $check [string toupper $corner]: no figure in the $kind figures"
          set slack($kind,$key) {missing - - -}
        }
      }
      lassign $slack(model_context,$key) model model_relation
      lassign $slack(block_context,$key) block block_relation
      if {![string is double -strict $model] || ![string is double -strict $block]} {
        if {$model ne $block} {
          fail "port $port $check [string toupper $corner]: model $model, block $block"
          set verdict FAIL
        }
        lappend cells $model $block - $model_relation $block_relation
        continue
      }
      incr judged
      set delta [expr {$model - $block}]
      lappend cells $model $block [format %.2f $delta] $model_relation $block_relation
      if {![info exists largest($corner,$check)] || abs($delta) > abs([lindex $largest($corner,$check) 0])} {
        set largest($corner,$check) [list $delta $port]
      }

      # A path delay in the block has no edges to compare.
      if {$block_relation ne "path_delay"} {
        incr relations
        if {$model_relation ne $block_relation} {
          fail "port $port $check [string toupper $corner]: relation $model_relation ps in the model, $block_relation ps in the block"
          set verdict FAIL
        }
      }

      if {abs($delta) <= $limit} {
        continue
      }
      lappend above [list $port $check $corner $delta [lindex $slack(block_context,$key) 3]]
      set index [listed_entry $port $check $corner]
      if {$index < 0} {
        fail [format "port %s %s %s: slack difference %.2f ps, not listed" $port $check [string toupper $corner] $delta]
        set verdict FAIL
        continue
      }
      set bound [lindex $listed $index 2]
      if {($bound > 0 && $delta > $bound) || ($bound < 0 && $delta < $bound) || $delta * $bound <= 0} {
        fail [format "port %s %s %s: slack difference %.2f ps outside its listed bound %s ps" $port $check [string toupper $corner] $delta $bound]
        set verdict FAIL
        continue
      }
      incr used($index)
      if {$verdict eq "ok"} {
        set verdict listed
      }
    }
    lappend rows [list $port $::direction($port) $check $cells $verdict]
  }
}

set index 0
foreach entry $listed {
  lassign $entry pattern check bound - corner
  if {($corner eq "" || $corner in $corners) && ![info exists used($index)]} {
    fail "listed difference $pattern $check [string toupper $corner] $bound ps is seen at no port"
  }
  incr index
}

# Floors: direction, port pattern, check, corner, least slack of the model in
# ps, reason. They judge the model's own slack, so a listed difference never
# excuses a slack below its floor.
set floor_rows {}
if {$floors ne ""} {
  set floor_list {}
  if {![file readable $floors]} {
    fail "list of floors missing: $floors"
  } else {
    set channel [open $floors]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^(input|output)\s+(s_axil_\S+)\s+(setup|hold)\s+(SS|TT|FF)\s+(-?\d+(?:\.\d+)?)\s+(\S.*)$} $line -> floor_direction pattern check corner least reason]} {
        fail "unparsed line in $floors: $line"
        continue
      }
      lappend floor_list [list $floor_direction $pattern $check [string tolower $corner] $least $reason]
    }
    close $channel
    if {[llength $floor_list] == 0} {
      fail "no floor in $floors"
    }
  }
  foreach entry $floor_list {
    lassign $entry floor_direction pattern check corner least reason
    set tag "[string toupper $corner] $floor_direction $pattern $check"
    if {$corner ni $corners} {
      fail "floor $tag: its corner is not timed"
      continue
    }
    if {!$loaded(model_context,$corner)} {
      fail "floor $tag: no model figures"
      continue
    }
    set glob [string map {\\ \\\\ [ \\[ ] \\] ? \\?} $pattern]
    set count 0
    set worst ""
    foreach port $all_ports {
      if {$::direction($port) ne $floor_direction || ![string match $glob $port]} {
        continue
      }
      set key $corner,$port,$check
      if {![info exists slack(model_context,$key)]} {
        continue
      }
      set value [lindex $slack(model_context,$key) 0]
      if {$value eq "none"} {
        continue
      }
      if {![string is double -strict $value]} {
        fail "port $port $check [string toupper $corner]: model slack $value, no number for its floor"
        continue
      }
      incr count
      if {$worst eq "" || $value < [lindex $worst 0]} {
        set worst [list $value $port]
      }
      if {$value < $least} {
        fail [format "port %s %s %s: model slack %.2f ps below its floor of %s ps" $port $check [string toupper $corner] $value $least]
      }
    }
    if {$count == 0} {
      fail "floor $tag: no model slack to judge"
      continue
    }
    lappend floor_rows [list $tag $least $count {*}$worst $reason]
  }
}

# Report
set channel [open $report.new w]
puts $channel "AXI4-Lite slack of the gsch_top model in its chip context against the routed top, revision $revision"
puts $channel ""
foreach corner $corners {
  foreach kind {model_context block_context} {
    if {[info exists sessions($kind,$corner)]} {
      puts $channel [format "%-17s %s" $kind.$corner $sessions($kind,$corner)]
    }
  }
}
puts $channel ""
puts $channel "The model side is a wrapper with clk created at its port, the context file"
puts $channel "applied to the model's instance and the AXI4-Lite budgets against the"
puts $channel "forwarded clock. The block side is the routed top under its own constraints."
puts $channel "Worst slack in ps at each port, difference = model - block, limit $limit ps"
puts $channel "unless listed in $differences. The relation is the capture edge less"
puts $channel "the launch edge of the worst path, which must be the same on both sides."
puts $channel ""
set header [format "%-18s %-3s %-5s" port dir check]
foreach corner $corners {
  append header [format " | %-2s %9s %9s %8s %5s %5s" [string toupper $corner] model block diff "rel m" "rel b"]
}
puts $channel "$header | verdict"
foreach row $rows {
  lassign $row port kind check cells verdict
  set line [format "%-18s %-3s %-5s" $port [string range $kind 0 2] $check]
  foreach corner $corners {model block delta model_relation block_relation} $cells {
    append line [format " | %-2s %9s %9s %8s %5s %5s" "" $model $block $delta $model_relation $block_relation]
  }
  puts $channel "$line | $verdict"
}

puts $channel ""
puts $channel "Largest difference per check (ps, port)"
foreach check {setup hold} {
  set line [format "%-5s" $check]
  foreach corner $corners {
    if {[info exists largest($corner,$check)]} {
      lassign $largest($corner,$check) delta port
      append line [format " | %s %8.2f %-18s" [string toupper $corner] $delta $port]
    } else {
      append line [format " | %s %8s %-18s" [string toupper $corner] - -]
    }
  }
  puts $channel $line
}

puts $channel ""
puts $channel "Ports above $limit ps by listed difference, with the block's far end"
set index 0
foreach entry [concat $listed [list {- - - {not listed} {}}]] {
  lassign $entry pattern check bound cause corner
  set members {}
  foreach item $above {
    lassign $item port item_check item_corner
    if {[listed_entry $port $item_check $item_corner] == ($pattern eq "-" ? -1 : $index)} {
      lappend members $item
    }
  }
  incr index
  if {[llength $members] == 0} {
    continue
  }
  set deltas [lmap item $members { lindex $item 3 }]
  puts $channel [format "%s %s%s, bound %s, figures %d, %.2f to %.2f ps: %s" $pattern $check \
    [expr {$corner eq "" ? "" : " [string toupper $corner]"}] $bound \
    [llength $members] [tcl::mathfunc::min {*}$deltas] [tcl::mathfunc::max {*}$deltas] $cause]
  foreach item $members {
    lassign $item port item_check corner delta far
    puts $channel [format "    %-18s %-5s %s %8.2f  %s" $port $item_check [string toupper $corner] $delta $far]
  }
}

if {$floors ne ""} {
  puts $channel ""
  puts $channel "Floors of the model's own slack, from $floors (ps)"
  foreach row $floor_rows {
    lassign $row tag least count value port reason
    puts $channel [format "%s: floor %s, %d slacks, least %.2f at %s: %s" $tag $least $count $value $port $reason]
  }
}

puts $channel ""
if {$judged == 0} {
  fail "no slack was compared"
}
foreach line $failures {
  puts $channel $line
}
if {[llength $failures] == 0} {
  puts $channel [format "PASS context %s: %d AXI4-Lite ports, %d slacks compared at %s, %d relations equal, %d above %.0f ps, each within its listed bound%s" \
    $revision [llength $all_ports] $judged [string toupper [join $corners {, }]] $relations [llength $above] $limit \
    [expr {$floors eq "" ? "" : ", every floor met"}]]
}
close $channel
file rename -force $report.new $report
exit [expr {[llength $failures] > 0}]
