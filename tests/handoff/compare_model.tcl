# Judge the timing model of gsch_top against its routed database, port by port

# The folder of figures holds port_timing.tcl's KIND.CORNER.txt files.
lassign $argv revision figures corners differences report
set corners [string tolower $corners]
set limit 5.0
set failures {}

proc fail {text} {
  global failures
  lappend failures "FAIL $text"
}

proc group_of {port} {
  switch -glob -- $port {
    arr_* { return arrival }
    gnt_* { return grant }
    rst_n - s_axil_aresetn { return reset }
    clk - s_axil_aclk { return clock }
    s_axil_* { return axi4-lite }
    scan_* { return scan }
  }
  return ""
}
set group_names {arrival grant axi4-lite reset scan clock}

# Figures: ports(KIND,CORNER) and figure(KIND,CORNER,PORT,CHECK) = {value endpoint}
proc read_figures {kind corner} {
  global figures ports figure sessions loaded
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
    if {[regexp {^PORT (\S+) (input|output)$} $line -> port direction]} {
      lappend ports($kind,$corner) $port
      set ::direction($port) $direction
    } elseif {[regexp {^FIGURE (\S+) (setup|hold|max|min|insertion_max|insertion_min) (-?\d+\.\d+|none) (\S+)$} $line -> port check value endpoint]} {
      set figure($kind,$corner,$port,$check) [list $value $endpoint]
    } else {
      fail "unparsed line in $file: $line"
    }
  }
}

foreach corner $corners {
  foreach kind {block block_drop model model_plain} {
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
    if {![regexp {^(\S+)\s+(setup|hold|max|min|insertion_max|insertion_min)\s+(?:(SS|TT|FF)\s+)?([-+]?\d+(?:\.\d+)?)\s+(\S.*)$} $line -> pattern check corner bound cause]} {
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

# Ports on both sides
set all_ports {}
foreach corner $corners {
  if {!$loaded(block,$corner) || !$loaded(model,$corner)} {
    continue
  }
  set block_ports [lsort $ports(block,$corner)]
  set model_ports [lsort $ports(model,$corner)]
  foreach port $block_ports {
    if {$port ni $model_ports} {
      fail "port $port is missing in the model ($corner)"
    }
  }
  foreach port $model_ports {
    if {$port ni $block_ports} {
      fail "port $port is missing in the routed block ($corner)"
    }
  }
  set all_ports [lsort -unique [concat $all_ports $block_ports $model_ports]]
}
foreach port $all_ports {
  if {[group_of $port] eq ""} {
    fail "port $port belongs to no group"
  }
}

# Every port is judged on both checks at every corner: the late one
# (setup, max, insertion_max) and the early one (hold, min, insertion_min).
proc checks_of {port} {
  if {$port eq "clk"} {
    return {insertion_max insertion_min}
  }
  if {$::direction($port) eq "input"} {
    return {setup hold}
  }
  return {max min}
}
proc side_of {check} {
  return [expr {$check in {setup max insertion_max} ? "late" : "early"}]
}

# Difference of model and block for one port and check, or "" without one
proc difference {model_kind block_kind corner port check} {
  global figure
  set key $corner,$port,$check
  if {![info exists figure($model_kind,$key)] || ![info exists figure($block_kind,$key)]} {
    return ""
  }
  set model [lindex $figure($model_kind,$key) 0]
  set block [lindex $figure($block_kind,$key) 0]
  if {![string is double -strict $model] || ![string is double -strict $block]} {
    return ""
  }
  return [expr {$model - $block}]
}

set rows {}
set above {}
array set largest {}
array set plain_largest {}
set judged 0
foreach port [concat clk [lsearch -all -inline -not -exact $all_ports clk]] {
  set group [group_of $port]
  foreach check [checks_of $port] {
    set side [side_of $check]
    set cells {}
    set verdict ok
    foreach corner $corners {
      set key $corner,$port,$check
      if {!$loaded(block,$corner) || !$loaded(model,$corner)} {
        lappend cells - - -
        set verdict FAIL
        continue
      }
      foreach kind {model block} {
        if {![info exists figure($kind,$key)]} {
          fail "port $port $check: no figure in the $kind figures ($corner)"
          set figure($kind,$key) {missing -}
        }
      }
      set model [lindex $figure(model,$key) 0]
      set block [lindex $figure(block,$key) 0]
      set delta [difference model block $corner $port $check]
      if {$delta eq ""} {
        if {$model ne $block} {
          fail "port $port $check: model $model, block $block ($corner)"
          set verdict FAIL
        }
        lappend cells $model $block -
        continue
      }
      incr judged
      lappend cells $model $block [format %.2f $delta]
      set both [list $delta $port $check]
      if {![info exists largest($group,$corner,$side)] || abs($delta) > abs([lindex $largest($group,$corner,$side) 0])} {
        set largest($group,$corner,$side) $both
      }
      set plain [difference model_plain block $corner $port $check]
      if {$plain ne "" && (![info exists plain_largest($group,$corner,$side)]
          || abs($plain) > abs([lindex $plain_largest($group,$corner,$side) 0]))} {
        set plain_largest($group,$corner,$side) [list $plain $port $check]
      }
      if {abs($delta) <= $limit} {
        continue
      }
      lappend above [list $port $check $corner $delta [lindex $figure(block,$key) 1]]
      set index [listed_entry $port $check $corner]
      if {$index < 0} {
        fail [format "port %s %s: difference %.2f ps at %s, not listed" $port $check $delta [string toupper $corner]]
        set verdict FAIL
        continue
      }
      set bound [lindex $listed $index 2]
      if {($bound > 0 && $delta > $bound) || ($bound < 0 && $delta < $bound) || $delta * $bound <= 0} {
        fail [format "port %s %s: difference %.2f ps at %s outside its listed bound %s ps" $port $check $delta [string toupper $corner] $bound]
        set verdict FAIL
        continue
      }
      incr used($index)
      if {$verdict eq "ok"} {
        set verdict listed
      }
    }
    lappend rows [list $port $group $::direction($port) $check $cells $verdict]
  }
}

# A listed difference that no judged port shows is out of date.
set index 0
foreach entry $listed {
  lassign $entry pattern check bound - corner
  if {($corner eq "" || $corner in $corners) && ![info exists used($index)]} {
    fail "listed difference $pattern $check [string toupper $corner] $bound ps is seen at no port"
  }
  incr index
}

# Report
set channel [open $report.new w]
puts $channel "Timing model of gsch_top against its routed database, revision $revision"
puts $channel ""
foreach corner $corners {
  foreach kind {model block block_drop model_plain} {
    if {[info exists sessions($kind,$corner)]} {
      puts $channel [format "%-14s %s" $kind.$corner $sessions($kind,$corner)]
    }
  }
}
puts $channel ""
puts $channel "Both sides are timed with the constraints that the model was written"
puts $channel "from, less the port delays, which are 0 against the edge of clk at its pin."
puts $channel "Inputs: setup = data path - capture clock latency + library setup,"
puts $channel "hold = capture clock latency + library hold - data path. Outputs: latest"
puts $channel "(max) and earliest (min) arrival after the clk edge. clk: latest and earliest"
puts $channel "insertion over every register that it clocks. Every figure at every corner,"
puts $channel "in ps, difference = model - block, limit $limit ps unless listed in"
puts $channel "$differences."
puts $channel ""
set header [format "%-18s %-9s %-3s %-13s" port group dir check]
foreach corner $corners {
  append header [format " | %-2s %9s %9s %8s" [string toupper $corner] model block diff]
}
puts $channel "$header | verdict"
foreach row $rows {
  lassign $row port group kind check cells verdict
  set line [format "%-18s %-9s %-3s %-13s" $port $group [string range $kind 0 2] $check]
  foreach corner $corners {model block delta} $cells {
    append line [format " | %-2s %9s %9s %8s" "" $model $block $delta]
  }
  puts $channel "$line | $verdict"
}

proc group_table {channel title table_name} {
  global group_names corners
  upvar #0 $table_name table
  puts $channel ""
  puts $channel $title
  foreach group $group_names {
    foreach side {late early} {
      set line [format "%-9s %-5s" $group $side]
      foreach corner $corners {
        if {[info exists table($group,$corner,$side)]} {
          lassign $table($group,$corner,$side) delta port check
          append line [format " | %s %8.2f %-18s %-13s" [string toupper $corner] $delta $port $check]
        } else {
          append line [format " | %s %8s %-18s %-13s" [string toupper $corner] - - -]
        }
      }
      puts $channel $line
    }
  }
}
group_table $channel "Largest difference per port group, late and early checks (ps, port and check)" largest

puts $channel ""
puts $channel "Ports above $limit ps by listed difference, with the block's endpoint of least slack"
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
    lassign $item port item_check corner delta endpoint
    puts $channel [format "    %-18s %-13s %s %8.2f  %s" $port $item_check [string toupper $corner] $delta $endpoint]
  }
}

puts $channel ""
puts $channel "Ports whose block figure changes without the SDC's -to exceptions"
foreach corner $corners {
  foreach port $all_ports {
    foreach check [checks_of $port] {
      set key $corner,$port,$check
      if {![info exists figure(block_drop,$key)] || ![info exists figure(block,$key)] || ![info exists figure(model,$key)]
          || $figure(block_drop,$key) eq $figure(block,$key)} {
        continue
      }
      puts $channel [format "%-18s %-13s %s model %s, block %s (%s), block without the exceptions %s (%s)" \
        $port $check [string toupper $corner] [lindex $figure(model,$key) 0] {*}$figure(block,$key) {*}$figure(block_drop,$key)]
    }
  }
}

group_table $channel "Model read without the SDC's derates (not judged): largest difference per group" plain_largest

puts $channel ""
if {$judged == 0} {
  fail "no figure was compared"
}
foreach line $failures {
  puts $channel $line
}
if {[llength $failures] == 0} {
  puts $channel [format "PASS model %s: %d ports, %d figures compared at %s, %d above %.0f ps, each within its listed bound" \
    $revision [llength $all_ports] $judged [string toupper [join $corners {, }]] [llength $above] $limit]
}
close $channel
file rename -force $report.new $report
exit [expr {[llength $failures] > 0}]
