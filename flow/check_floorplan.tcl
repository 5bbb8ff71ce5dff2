# Holds a stage's database to the floorplan and scan targets

source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/plan.tcl
source $::env(FLOW_SCRIPTS)/lib/scan.tcl

set stage $::env(FLOW_STAGE)
load_stage $stage
set block [ord::get_db_block]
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

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Corners in microns of a rectangle, a shape or the box of an object
proc box {object} {
  if {[catch {$object getBBox} bbox]} {
    set bbox $object
  }
  return [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# Targets of the level
set limits_file $::env(FLOW_SCRIPTS)/../signoff/$level.limits.toml
set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer] || ![regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> supply_layer]} {
  error "no routing layers in $limits_file"
}
set chain_ports [dict create \
  gsch_slice {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}} \
  gsch_engine {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]}} \
  gsch_top {{scan_in[24] scan_out[24]} {scan_in[25] scan_out[25]} {scan_in[26] scan_out[26]}}]
set longest_chain 1200

# Pin sides as pairs of port patterns and their edge. The first pattern
# that matches a port decides.
set pin_sides [dict create \
  gsch_slice {{*} left} \
  gsch_engine {{op0_* root0_* op2_* root2_* arr_*} left {op1_* root1_* op3_* root3_* gnt_*} right {*} top} \
  gsch_top {{arr_*} left {gnt_*} right {*} top}]

proc layer_number {name} {
  return [string range $name 1 end]
}

# Macros and partitions
set macros {}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set std_area [expr {$std_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Utilization: standard cells over the core less macros and their halos
set boxes {}
foreach macro $macros {
  lappend boxes [box $macro]
}
set blocked [blocked_area $boxes $plan_halo $core]
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $blocked}]
set utilization [expr {$std_area / $free}]
if {[info exists plan_utilization($level)]} {
  set target $plan_utilization($level)
  if {[info exists ::env(FLOW_GRADE)]} {
    # A speed grade keeps the frozen core, so its utilization is measured, not held to the plan.
    lassign $plan_frozen_core($level) frozen_width frozen_height
    set core_width [expr {$core_x1 - $core_x0}]
    set core_height [expr {$core_y1 - $core_y0}]
    check frozen_core [expr {abs($core_width - $frozen_width) < 1e-3 && abs($core_height - $frozen_height) < 1e-3}] \
      [format "%.3f x %.3f um against %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
    puts [format "CHECK %s_utilization INFO %.3f (the plan's %.2f at RTL freeze)" $stage $utilization $target]
  } elseif {$stage eq "floorplan"} {
    check utilization [expr {abs($utilization - $target) <= 0.02}] [format "%.3f against %.2f (within 0.02)" $utilization $target]
  } else {
    puts [format "CHECK placed_utilization INFO %.3f with scan, taps excluded" $utilization]
  }
} else {
  puts [format "CHECK utilization INFO %.3f" $utilization]
}

# Macros at an edge of the core, with their pins facing rows
if {$level ne "gsch_top"} {
  foreach macro $macros {
    set name [$macro getName]
    set orientation [$macro getOrient]
    set bbox [box $macro]
    lassign $bbox x0 y0 x1 y1
    set placed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
    check "macro_fixed $name" $placed [$macro getPlacementStatus]
    set at_edge [expr {abs($y0 - $core_y0) < 0.5 || abs($y1 - $core_y1) < 0.5 || abs($x0 - $core_x0) < 0.5 || abs($x1 - $core_x1) < 0.5}]
    check "macro_at_edge $name" $at_edge [format "box %.3f %.3f %.3f %.3f" {*}$bbox]
    if {$orientation eq "R0" || $orientation eq "MX"} {
      set front [list [expr {$x0 - 5.0}] $y0 $x0 $y1]
    } elseif {$orientation eq "MY" || $orientation eq "R180"} {
      set front [list $x1 $y0 [expr {$x1 + 5.0}] $y1]
    } else {
      set front {}
    }
    set facing [expr {$front ne {}}]
    if {$facing} {
      lassign $front fx0 fy0 fx1 fy1
      if {$fx0 < $core_x0 - 1e-3 || $fx1 > $core_x1 + 1e-3} {
        set facing 0
      }
      foreach other $macros {
        if {$other ne $macro && [overlap $front [box $other]]} {
          set facing 0
        }
      }
    }
    check "macro_pins_face_logic $name" $facing "$orientation, 5 um in front of the pins inside the core and free of macros"
  }
}

# Partitions at the top: west slices mirrored, pins towards the engine, on
# the track step, channels no wider than 12 um
if {$level eq "gsch_top"} {
  set engine [$block findInst u_engine]
  lassign [box $engine] ex0 ey0 ex1 ey1
  set engine_center [expr {($ex0 + $ex1) / 2.0}]
  foreach {name orientation} {u_slice0 MY u_slice1 R0 u_slice2 MY u_slice3 R0 u_engine R0} {
    set inst [$block findInst $name]
    check "partition_orientation $name" [expr {[$inst getOrient] eq $orientation}] [$inst getOrient]
    lassign [box $inst] x0 y0 x1 y1
    # Tracks start at the origin, which the second revision keeps.
    set step [expr {round($y0 * 1000) % round($plan_track_step * 1000)}]
    check "partition_on_track $name" [expr {$step == 0}] [format "y %.3f, step %.3f" $y0 $plan_track_step]
    if {$name eq "u_engine"} {
      continue
    }
    set toward 0
    set away 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [box $iterm] px0 py0 px1 py1
      set pin_x [expr {($px0 + $px1) / 2.0}]
      if {abs($pin_x - $engine_center) < abs(($x0 + $x1) / 2.0 - $engine_center)} {
        incr toward
      } else {
        incr away
      }
    }
    check "partition_pins_face_engine $name" [expr {$toward > 0 && $away == 0}] "$toward toward the engine, $away away"
  }
  set gaps {}
  foreach {first second} {u_slice0 u_engine u_engine u_slice1 u_slice2 u_engine u_engine u_slice3} {
    lappend gaps [expr {[lindex [box [$block findInst $second]] 0] - [lindex [box [$block findInst $first]] 2]}]
  }
  foreach {first second} {u_slice2 u_slice0 u_slice3 u_slice1} {
    lappend gaps [expr {[lindex [box [$block findInst $second]] 1] - [lindex [box [$block findInst $first]] 3]}]
  }
  check channels [expr {[tcl::mathfunc::max {*}$gaps] <= 12.0 && [tcl::mathfunc::min {*}$gaps] >= 0.0}] "gaps [join [lmap gap $gaps {format %.2f $gap}] {, }] um"

  # The second revision's die keeps the base's origin, so its south edge
  # lies above y 0 by the ceded strip. The base's height and strip follow
  # from that edge.
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set ceded [expr {$die_y0 > 1e-3}]
  if {$ceded} {
    set height [expr {$die_y1}]
    check strip_ceded [expr {abs($die_y0 - $plan_south_share * $height) < 1e-3}] \
      [format "south edge at y %.3f um, %.1f%% of the base's height" $die_y0 [expr {100.0 * $die_y0 / $height}]]
  }
  set base [expr {$width / $height}]
  set second [expr {$width / ($height * (1.0 - $plan_south_share))}]
  check outline_base [expr {abs($base / 1.6 - 1.0) <= 0.06}] [format "%.3f:1 (%.3f x %.3f um)" $base $width $height]
  check outline_second [expr {abs($second / 1.6 - 1.0) <= 0.06}] \
    [format "%.3f:1 (%.3f x %.3f um) once the south strip is ceded" $second $width [expr {$height * (1.0 - $plan_south_share)}]]

  # South strip: in the base, nothing may lie in it; in the second
  # revision, nothing may lie below the raised edge.
  if {$ceded} {
    set strip [list $die_x0 0.0 $die_x1 $die_y0]
  } else {
    set strip [list $die_x0 $die_y0 $die_x1 [expr {$die_y0 + $plan_south_share * $height}]]
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlap [box $inst] $strip]} {
      lappend intruders [$inst getName]
    }
  }
  check south_strip_instances [expr {[llength $intruders] == 0}] "[llength $intruders] instances, such as [lrange $intruders 0 2]"
  set rows 0
  foreach row [$block getRows] {
    if {[overlap [box $row] $strip]} {
      incr rows
    }
  }
  check south_strip_rows [expr {$rows == 0}] "$rows rows"
}

# Pins: side, layer, and for the top, the south strip and the ports' places
set wrong {}
set counted 0
set highest 0
set strip_top [expr {$die_y0 > 1e-3 ? $die_y0 : $plan_south_share * ($die_y1 - $die_y0)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      lassign [box $shape] x0 y0 x1 y1
      set layer [[$shape getTechLayer] getName]
      set highest [expr {max($highest, [layer_number $layer])}]
      set distances [dict create left [expr {$x0 - $die_x0}] right [expr {$die_x1 - $x1}] bottom [expr {$y0 - $die_y0}] top [expr {$die_y1 - $y1}]]
      set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
      set expected ""
      foreach {patterns edge} [dict get $pin_sides $level] {
        foreach pattern $patterns {
          if {$expected eq "" && [string match $pattern $name]} {
            set expected $edge
          }
        }
      }
      if {$side ne $expected} {
        lappend wrong "$name on $side, not $expected"
      }
      if {$level eq "gsch_top" && $y0 < $strip_top} {
        lappend wrong "$name in the south strip"
      }
    }
  }
  incr counted
}
check pin_sides [expr {[llength $wrong] == 0}] "$counted ports, [llength $wrong] misplaced [lrange $wrong 0 4]"
check pin_layers [expr {$highest <= [layer_number $top_layer]}] "highest M$highest, limit $top_layer"

if {$level eq "gsch_top"} {
  set slice0 [box [$block findInst u_slice0]]
  set slice2 [box [$block findInst u_slice2]]
  set slice1 [box [$block findInst u_slice1]]
  set slice3 [box [$block findInst u_slice3]]
  foreach {pattern upper lower} [list arr_* $slice0 $slice2 gnt_* $slice1 $slice3] {
    set outside {}
    foreach port [get_ports $pattern] {
      lassign [box [lindex [[$block findBTerm [get_full_name $port]] getBPins] 0]] x0 y0 x1 y1
      if {$y0 < [lindex $lower 3] - 1e-3 || $y1 > [lindex $upper 1] + 1e-3} {
        lappend outside [get_full_name $port]
      }
    }
    check "mid_height $pattern" [expr {[llength $outside] == 0}] "[llength $outside] pins outside the channel between the slices"
  }
  lassign [box [lindex [[$block findBTerm clk] getBPins] 0]] x0 y0 x1 y1
  set offset [expr {($x0 + $x1) / 2.0 - ($die_x0 + $die_x1) / 2.0}]
  check clock_pin_north_centre [expr {abs($offset) <= 0.1 * ($die_x1 - $die_x0)}] [format "%.2f um from the centre" $offset]
}

# Supply: pins on the supply layer, no grid above it, and the router's own
# layer limit in the placement script
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $supply_layer]} {
        lappend supply_pins "grid on [$layer getName]"
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
if {$level eq "gsch_top"} {
  check supply_layers [expr {[lsearch -glob $supply_pins "grid on *"] < 0}] "grid within $supply_layer"
} else {
  check supply_layers [expr {$supply_pins eq [list $supply_layer]}] "supply pins on [join $supply_pins {, }], limit $supply_layer"
}
set channel [open $::env(FLOW_SCRIPTS)/$level/place.tcl]
set script [read $channel]
close $channel
set routed ""
regexp {set_routing_layers -signal M\d+-(M\d+)} $script -> routed
check routing_layer_setting [expr {$routed eq $top_layer}] "placement routes up to '$routed', limit $top_layer"

# Scan chains, traced from each scan input through buffers to the scan output
proc next_loads {net} {
  set found {}
  set frontier [list $net]
  set seen {}
  while {$frontier ne {}} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$stage eq "place"} {
  set ports [dict get $chain_ports $level]
  set on_chain {}
  set problems {}
  set lengths {}
  foreach pair $ports {
    lassign $pair in_port out_port
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && $length <= 100000} {
      set loads [next_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set outputs [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] == 1} {
        set inst [lindex $flops 0 1]
        if {[dict exists $on_chain [$inst getName]]} {
          lappend problems "[$inst getName] twice"
          break
        }
        dict set on_chain [$inst getName] $in_port
        foreach clock [get_property [sta::find_pin [$inst getName]/CLK] clocks] {
          lappend clocks [get_property $clock full_name]
        }
        incr length
        set net [[$inst findITerm QN] getNet]
      } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $outputs $out_port] >= 0} {
        set ended 1
        break
      } else {
        lappend problems "$in_port forks or stops after $length flops"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    check "chain $in_port" [expr {$ended && $length > 0 && $length <= $longest_chain && [llength $clocks] == 1}] \
      "$length flops to $out_port, clocks [join $clocks {, }], limit $longest_chain"
    lappend lengths $length
  }
  set loose {}
  set unswapped {}
  # scan enable through its buffer tree, which may invert in pairs
  set enable_nets [dict create]
  set frontier [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {$frontier ne {}} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    if {[dict exists $enable_nets $net]} {
      continue
    }
    dict set enable_nets $net $inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINVDC)} $master -> kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [list [$output getNet] [expr {$kind in {INV CKINVDC} ? !$inverted : $inverted}]]
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {![dict exists $on_chain [$inst getName]]} {
        lappend loose [$inst getName]
      }
      set net [[$inst findITerm SE] getNet]
      if {![dict exists $enable_nets $net] || [dict get $enable_nets $net]} {
        lappend problems "[$inst getName] scan enable"
      }
    } elseif {[string match DFF* $master]} {
      lappend unswapped [$inst getName]
    }
  }
  check chain_count [expr {[llength $ports] == [llength $lengths]}] "[llength $lengths] chains"
  check chain_cover [expr {[llength $loose] == 0 && [llength $problems] == 0}] "[llength $loose] scan flops off the chains, problems: [lrange $problems 0 3]"
  set allowed 0
  foreach name $unswapped {
    if {[string match *u_*sync* $name] || [lsearch -exact [clock_source_flops] $name] >= 0} {
      incr allowed
    }
  }
  check non_scan_flops [expr {$allowed == [llength $unswapped] && ($level eq "gsch_top" || [llength $unswapped] == 0)}] \
    "[llength $unswapped] flops without scan: [lrange $unswapped 0 5]"
}

# Constraints, supply and macros as the placement flow must leave them
set setup_report $results/$stage/$level.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $setup_report
set channel [open $setup_report]
set warnings [regexp -all -line {^Warning} [read $channel]]
close $channel
check constraints [expr {$warnings == 0}] "$warnings kinds of unconstrained or unclocked pins, listed in $setup_report"

foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net} result] && $result == 1}]
  check "supply $net" $connected "every shape joined to a terminal"
}

set illegal {}
foreach macro $macros {
  lassign [box $macro] x0 y0 x1 y1
  if {![$macro isFixed] || $x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    lappend illegal [$macro getName]
  }
  foreach other $macros {
    if {$other ne $macro && [overlap [box $macro] [box $other]]} {
      lappend illegal [$macro getName]
    }
  }
}
check macros_legal [expr {[llength $illegal] == 0}] "[llength $macros] macros, fixed, inside the die and apart; faults: [lsort -unique $illegal]"

if {$failures > 0} {
  puts "FAIL $level $stage: $failures checks failed"
  exit 1
}
puts "PASS $level $stage"
