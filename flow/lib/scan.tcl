# Scan insertion by database edits, since scan_replace fails on this
# platform's flops

proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Flops that make a generated clock, found back from each generated clock's
# source through buffers and inverters.
proc clock_source_flops {} {
  set found {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    foreach pin [get_property $clock sources] {
      set net [get_nets -of_objects $pin]
      while {$net ne ""} {
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
          break
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set master [get_property $cell ref_name]
        if {[string match DFF* $master]} {
          lappend found [[sta::sta_to_db_inst $cell] getName]
          break
        }
        if {![regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
          break
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      }
    }
  }
  return $found
}

# Swaps every DFFHQN for the SDFH of the same drive and threshold, keeping
# its name and nets; scan enable joins at once, scan input at stitching.
proc scan_swap {excluded_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set excluded [clock_source_flops]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set skip [expr {[lsearch -exact $excluded $name] >= 0}]
    foreach pattern $excluded_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  puts "SCAN: $swapped flops swapped, [llength $kept] kept off the chains: [lsort $kept]"
  return $swapped
}

# Clock of every scan flop, as the timer propagates it to the clock pin
proc scan_domains {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_property $clock full_name]
    }
    if {[llength $clocks] == 1} {
      dict set domains [$inst getName] [lindex $clocks 0]
    } elseif {[llength $clocks] > 1} {
      error "scan flop [$inst getName] is clocked by [join $clocks {, }]"
    }
  }
  return $domains
}

# Stitches each clock's flops into chains by location. A chain runs out
# from its ports along one band of the die and back along the other half of
# the band, so both ends lie near the ports. The plan is a dict from clock to
# a list of {scan_in scan_out} port pairs.
#
# A scan output must be known once reset has acted with scan_en low, so each
# chain ends on a flop whose D input reset alone decides. held is a dict of
# ports and pins with their values during reset, for the timer's constant
# propagation.
proc scan_stitch {plan {held {}}} {
  set block [ord::get_db_block]
  set domains [scan_domains]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set name [$inst getName]
      if {![dict exists $domains $name]} {
        error "scan flop $name has no clock"
      }
      dict lappend members [dict get $domains $name] $inst
    }
  }
  dict for {clock insts} $members {
    if {![dict exists $plan $clock]} {
      error "no chains planned for clock $clock ([llength $insts] flops)"
    }
  }
  set die [$block getDieArea]
  set summary {}
  dict for {clock ports} $plan {
    if {![dict exists $members $clock]} {
      error "no scan flops on clock $clock"
    }
    set insts [dict get $members $clock]
    set count [llength $ports]
    set first_port [$block findBTerm [lindex $ports 0 0]]
    set port_x [[$first_port getBBox] xMin]
    set port_y [[$first_port getBBox] yMin]
    set vertical_edge [expr {min($port_x - [$die xMin], [$die xMax] - $port_x) < min($port_y - [$die yMin], [$die yMax] - $port_y)}]
    set placed {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      if {$vertical_edge} {
        lappend placed [list $inst [expr {abs($x - $port_x)}] $y]
      } else {
        lappend placed [list $inst [expr {abs($y - $port_y)}] $x]
      }
    }
    set placed [lsort -real -index 2 $placed]
    set total [llength $placed]
    set orders {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set band [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $band] / 2}]
      set out [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
      set back [lsort -real -decreasing -index 1 [lrange $band $half end]]
      set order {}
      foreach entry [concat $out $back] {
        lappend order [lindex $entry 0]
      }
      lappend orders $order
    }
    if {[dict size $held] > 0} {
      set orders [scan_end_on_reset $orders $held]
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set order [lindex $orders $chain]
      lassign [lindex $ports $chain] in_port out_port
      set previous [port_net $in_port]
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          [$inst findITerm QN] connect $previous
        }
      }
      scan_connect_output $out_port $previous
      lappend summary "$clock $in_port $out_port [llength $order]"
    }
  }
  foreach line $summary {
    puts "SCAN: chain $line"
  }
  return $summary
}

proc scan_end_on_reset {orders held} {
  dict for {name value} $held {
    if {[string first / $name] >= 0} {
      set_case_analysis $value [sta::find_pin $name]
    } else {
      set_case_analysis $value [get_ports $name]
    }
  }
  set decided {}
  foreach order $orders {
    set known {}
    foreach inst $order {
      if {[sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]] in {0 1}} {
        lappend known $inst
      }
    }
    lappend decided $known
  }
  dict for {name value} $held {
    if {[string first / $name] >= 0} {
      unset_case_analysis [sta::find_pin $name]
    } else {
      unset_case_analysis [get_ports $name]
    }
  }

  # Each chain ends on the free decided flop nearest to its own last flop,
  # which lies by the ports, from whichever chain of the clock holds it.
  set ends {}
  for {set chain 0} {$chain < [llength $orders]} {incr chain} {
    lassign [[lindex $orders $chain end] getLocation] x y
    set best ""
    set best_chain -1
    set best_distance 0
    for {set other 0} {$other < [llength $orders]} {incr other} {
      foreach inst [lindex $decided $other] {
        if {[lsearch -exact $ends $inst] >= 0} {
          continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_chain $other
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "no flop decided by reset left for the chain from [[lindex $orders $chain 0] getName]"
    }
    lappend ends $best
    if {$best_chain != $chain} {
      set donor_order [lindex $orders $best_chain]
      set index [lsearch -exact $donor_order $best]
      lset orders $best_chain [lreplace $donor_order $index $index]
      lset orders $chain [concat [lindex $orders $chain] [list $best]]
      puts "SCAN: chain $chain takes [$best getName] from chain $best_chain, [format %.1f [ord::dbu_to_microns $best_distance]] um from its last flop"
    }
  }

  set result {}
  foreach order $orders last $ends {
    set index [lsearch -exact $order $last]
    puts "SCAN: chain ends on [$last getName], moved from place $index of [llength $order]"
    lappend result [concat [lreplace $order $index $index] [list $last]]
  }
  return $result
}

# Synthesis ties the scan outputs low, behind a port buffer or not. The
# buffer stays and takes the chain; the tie goes once it drives nothing else.
proc scan_connect_output {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set sink_iterm ""
  set tie_net $port_net
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUF} $master_name] && [$iterm isOutputSignal]} {
        set sink_iterm [[$iterm getInst] findITerm A]
        set tie_net [$sink_iterm getNet]
      }
    }
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan output $port_name is driven by [[$iterm getInst] getName]"
      }
    }
  }
  if {$sink_iterm ne ""} {
    $sink_iterm disconnect
    $sink_iterm connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  if {$tie_net ne "NULL"} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
}
