# Steps shared by the stages after placement

set stage_corners {SS FF}

# Slack kept in hand at every corner. Hold inside a partition reads a few
# picoseconds worse in flat timing than alone. The engine's sign-off
# extraction read its port paths 18 ps worse than the flow, so it keeps a
# setup margin. The top's core inputs keep more hold in hand through their
# constraints (read_constraints).
set hold_margin [dict get {gsch_slice 10 gsch_engine 10 gsch_top 10} $level]
set setup_margin [dict get {gsch_slice 0 gsch_engine 25 gsch_top 0} $level]

array set routing_top {gsch_slice M6 gsch_engine M6 gsch_top M7}

# In the 1.0 GHz grade, hold repair keeps the level's setup margin in hand.
# Its buffers otherwise took the partitions' input ports to 0 ps in the flow
# and to -6 ps in sign-off's extraction.
set hold_repair_options {}
if {[info exists ::env(FLOW_GRADE)]} {
  set hold_repair_options [list -setup_margin $setup_margin]
}

proc set_level_layers {} {
  global level routing_top
  set_routing_layers -signal M2-$routing_top($level) -clock M4-$routing_top($level)
}

# Clock trees are built of SLVT BUFx12 alone. Against LVT this took the
# engine's latest routed register at SS from 286 to 255 ps, and the trees
# add well under 1% of the cells to the SLVT share.
set clock_buffer BUFx12_ASAP7_75t_SL

# The platform's estimate of clock wire is about 51 ohm/um. The tree is
# routed on M4 to M6 at about 19, so the estimate follows M5.
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Constraints as sign-off reads them once the tree stands: propagated
# clocks, and port budgets counted from the registers' mean arrival.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_clock_wires
}

# SRAM clock pins, detached before the tree is built and hung on the
# register tree after it, so that the macros are clocked with the flops
# that they talk to rather than from a tree of their own.
set macro_clock_pins {clk wclk rclk}

proc detach_macro_clocks {} {
  global macro_masters macro_clock_pins
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "CLOCK: [llength $detached] macro clock pins detached"
  return $detached
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that a clock net hangs from through buffers alone, or "" when a
# clock gate or any other cell lies on the way.
proc buffered_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Each detached pin joins the leaf net nearest to it among the nets of the
# tree that drive flops and reach the same root as its old net through
# buffers alone, so that a macro never lands behind a clock gate. A pin
# whose tree never got such a leaf goes back on its old net.
proc hang_on_leaves {detached} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
      continue
    }
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [$master isSequential]} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lappend leaves [list $net [iterm_location $driver] [buffered_root $net]]
    }
  }
  set moved 0
  foreach entry $detached {
    lassign $entry iterm old_net
    lassign [iterm_location $iterm] x y
    set old_root [buffered_root $old_net]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net location root
      if {$root eq "" || $root ne $old_root} {
        continue
      }
      lassign $location lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      $iterm connect $old_net
    } else {
      $iterm connect $best
      incr moved
    }
  }
  puts "CLOCK: $moved of [llength $detached] clock pins hung on leaf nets"
}

# A register file's two clock pins load a leaf like some eighty flops, and
# the leaf's slew then breaks the limit at its flops. Each macro therefore
# gets a buffer of its own on the leaf that it was hung on, placed at its
# clock pins.
proc buffer_macro_clocks {} {
  global macro_masters macro_clock_pins
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    set iterms {}
    foreach pin $macro_clock_pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend iterms $iterm
      }
    }
    if {[llength $iterms] == 0} {
      continue
    }
    set leaf [[lindex $iterms 0] getNet]
    set name "clock_buffer_[incr added]"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    lassign [iterm_location [lindex $iterms 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  global_connect
  puts "CLOCK: $added macro clock buffers"
}

# The RTL's clock gates are the smallest ICG. One that drives a whole node
# of the flop levels (17 to 25 flops) gives a clock slew over the limit,
# and the tree builder leaves gated nets that short unbuffered, so larger
# gates take the larger loads.
proc size_clock_gates {} {
  set db [ord::get_db]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^ICGx1_ASAP7_75t_(\w+)$} $name -> flavour]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks > 16} {
      set size 3
    } elseif {$sinks > 8} {
      set size 2
    } else {
      continue
    }
    $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_$flavour]
    incr resized
  }
  puts "CLOCK: $resized clock gates resized"
}

proc repair_setup_and_hold {} {
  global hold_margin setup_margin
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
}

# Clock arrival, early and late, at every register clock pin of a scene:
# a dict of clock, pin and {early late}. Clock gates, macros and partitions
# are left out, as sign-off leaves them out of latency and skew. The macros
# hang on leaf nets of the register tree.
proc register_clock_arrivals {scene} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> clock early late]} {
        dict set found $clock [get_full_name $pin] [list $early $late]
      }
    }
  }
  return $found
}

proc count_cells {} {
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $cells $area $slvt]
}

# Figures of a stage in one file: slack and TNS at each scene, cells, and
# register clock arrival of each clock. Insertion and skew take each pin
# midway between its early and late arrival, as sign-off does, and the
# latest late arrival is given beside them.
proc report_figures {stage {step ""} {extra {}}} {
  global level results stage_corners
  file mkdir $results/$stage
  set file $results/$stage/$level[expr {$step eq "" ? "" : ".$step"}].figures.rpt
  set channel [open $file w]
  foreach scene [string tolower $stage_corners] {
    puts $channel [format "setup_slack_ps.%s %.1f" $scene [sta::worst_slack -max -scene $scene]]
    puts $channel [format "setup_tns_ps.%s %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
    puts $channel [format "hold_slack_ps.%s %.1f" $scene [sta::worst_slack -min -scene $scene]]
    puts $channel [format "hold_tns_ps.%s %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
    dict for {clock pins} [register_clock_arrivals $scene] {
      set middles {}
      set latest -1e9
      foreach times [dict values $pins] {
        lassign $times early late
        lappend middles [expr {($early + $late) / 2.0}]
        set latest [expr {max($latest, $late)}]
      }
      set low [tcl::mathfunc::min {*}$middles]
      set high [tcl::mathfunc::max {*}$middles]
      puts $channel [format "insertion_ps.%s.%s %.1f %.1f latest %.1f" $scene $clock $low $high $latest]
      puts $channel [format "skew_ps.%s.%s %.1f" $scene $clock [expr {$high - $low}]]
    }
  }
  lassign [count_cells] cells area slvt
  puts $channel "cells $cells"
  puts $channel [format "cell_area_um2 %.1f" $area]
  puts $channel [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  dict for {key value} $extra {
    puts $channel "$key $value"
  }
  close $channel
  set channel [open $file]
  puts [read $channel]
  close $channel
}

# A stage after the tree: constraints as sign-off reads them from the first
proc load_built_stage {stage} {
  global stage_corners
  set ::clock_tree_built 1
  load_stage $stage $stage_corners
  set_propagated_clock [all_clocks]
  set_clock_wires
  set_level_layers
}

# Each threshold's implant needs its own fillers.
proc fill_rows {} {
  set masters {}
  foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $masters
  global_connect
}

# Parasitics of the routed metal, for timing in this session
proc extract_routed {} {
  global platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Pins of every signal net with their places, to find the nets that an
# edit touched
proc net_pins {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [iterm_location $iterm]"
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# Markers of a fresh check of the whole layout by the router's checker
proc count_markers {file} {
  drt::check_drc -output_file $file
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Register clock arrivals of every scene, one line a pin, for the check of
# insertion across the hierarchy
proc write_clock_arrivals {file} {
  global stage_corners
  set channel [open $file w]
  foreach scene [string tolower $stage_corners] {
    dict for {clock pins} [register_clock_arrivals $scene] {
      dict for {pin times} $pins {
        puts $channel "$scene $clock $pin [join $times { }]"
      }
    }
  }
  close $channel
}

# Gcell edges over capacity, from the global router's report, which it
# writes only where some remain
proc count_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type: .*congestion} [read $channel]]
  close $channel
  return $count
}
