source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/stages.tcl

# ECO 1: delay cells ahead of the AXI4-Lite capture registers of a released
# routed top. Timed at FF alone, as sign-off times one corner at a time,
# since with the slow corner loaded too a divided clock's latency can mix
# both corners.
set released $::env(ECO_FROM)/$level.odb
set ::clock_tree_built 1
read_physical
read_timing {FF}
read_db $released

# The timing model is written without the ports' driving cells, and their
# slower input edges give hold 3 to 4 ps that the model does not keep, so
# the sizing reads the same copy of the constraints.
set constraints $::env(FLOW_SDC)
file mkdir $results/eco
set copy $results/eco/$level.ideal_inputs.sdc
set channel [open $constraints]
set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell\M}]
close $channel
set channel [open $copy w]
puts $channel [join $lines "\n"]
close $channel
set ::env(FLOW_SDC) $copy
read_constraints
set ::env(FLOW_SDC) $constraints
set_cell_choice
set_propagated_clock [all_clocks]
set_level_layers

# The AXI4-Lite inputs keep 40 ps more hold in hand, as in the 1.0 GHz
# grade's flow, on top of the flow's hold margin. The model loses 23 ps of
# their hold at FF to clock pessimism that it cannot remove, and the chip
# times them with a minimum input delay of 0.
set axi_inputs [get_ports s_axil_* -filter "direction == input"]
set_input_delay -clock s_axil_aclk -min -40 -add_delay $axi_inputs
set target $hold_margin

extract_routed

proc axi_hold_slack {pin} {
  global axi_inputs
  set path_ends [find_timing_paths -path_delay min -from $axi_inputs -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return 1e9
  }
  return [get_property [lindex $path_ends 0] slack]
}

# Capture pins whose hold from an AXI4-Lite input is short of the target
set short {}
foreach path_end [find_timing_paths -path_delay min -from $axi_inputs -group_path_count 10000 -endpoint_path_count 1 -slack_max $target] {
  set pin [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $short $pin] || $slack < [dict get $short $pin]} {
    dict set short $pin $slack
  }
}
puts "ECO1: [dict size $short] capture pins below $target ps"
if {[dict size $short] == 0} {
  error "ECO 1 found no AXI4-Lite capture pin to mend on $released"
}

# Fillers give way within two rows and 8 um of each capture register, so
# that only the new cells move there and no other cell does.
set block [ord::get_db_block]
set window [ord::microns_to_dbu 8.0]
set rows [ord::microns_to_dbu 0.54]
set places {}
dict for {pin slack} $short {
  lappend places [iterm_location [sta::sta_to_db_pin [get_pins $pin]]]
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach place $places {
    lassign $place x y
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $rows && [$box yMin] < $y + $rows} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "ECO1: $removed fillers removed"

set before_pins [net_pins]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Each capture pin gets the smallest hold buffer that meets the target, the
# next larger while it falls short, and a further one in front when even
# the largest does.
set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set added {}
dict for {pin slack} $short {
  set load [get_pins $pin]
  lassign [iterm_location [sta::sta_to_db_pin $load]] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set chain {}
  while {[llength $chain] < 3} {
    set inst [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $load -location $location \
      -buffer_name eco1_hold -net_name eco1_hold_net]
    lappend chain $inst
    foreach size $sizes {
      replace_cell $inst $size
      set now [axi_hold_slack $pin]
      if {$now >= $target} {
        break
      }
    }
    if {$now >= $target} {
      break
    }
    set load [get_pins [get_full_name $inst]/A]
  }
  set cells {}
  foreach inst $chain {
    lappend cells "[get_full_name $inst] [get_property $inst ref_name]"
    lappend added [get_full_name $inst]
  }
  puts [format "ECO1: %-48s %7.2f -> %7.2f ps  %s" $pin $slack $now [join $cells ", "]]
}
puts "ECO1: [llength $added] cells added"

# Only the new cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires go on the nets whose pins changed, and the router picks them up again
# from the incremental global routes.
set touched 0
dict for {name pins} [net_pins] {
  if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO1: $touched nets rerouted"
global_route -end_incremental
fill_rows
check_placement -verbose
detailed_route -output_drc $results/eco/$level.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $routing_top($level) -verbose 1
set violations [drt::detailed_route_num_drvs]

save_stage eco

# Hold of every mended pin on the routed result, with the interface's
# minimum input delay of 0 and with the 40 ps kept in hand
extract_routed
set channel [open $results/eco/$level.eco1.rpt w]
puts $channel "ECO 1 on $released: [llength $added] cells, $touched nets rerouted, $violations router violations"
puts $channel [format "%-48s %9s %9s %9s" capture_pin before_ps after_ps at_delay_0_ps]
dict for {pin slack} $short {
  set now [axi_hold_slack $pin]
  puts $channel [format "%-48s %9.2f %9.2f %9.2f" $pin $slack $now [expr {$now + 40.0}]]
}
close $channel
set channel [open $results/eco/$level.eco1.rpt]
puts [read $channel]
close $channel
