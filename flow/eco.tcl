source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/stages.tcl

load_built_stage route
extract_routed
report_figures eco routed

# One round on the routed design where the extracted timing misses, or
# where hold keeps less than half its margin, which flat timing can take.
# Wires are destroyed on the nets whose pins changed or moved, and the router
# picks them up again from the incremental global routes.
set violations ""
if {[sta::worst_slack -max] < $setup_margin / 2.0 || [sta::worst_slack -min] < $hold_margin / 2.0} {
  set before [net_pins]
  remove_fillers
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

  # Only new and resized cells move, so that few nets lose their wires.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "ECO: $touched nets rerouted"
  global_route -end_incremental
  fill_rows
  check_placement -verbose
  detailed_route -output_drc $results/eco/$level.drc.rpt \
    -bottom_routing_layer M2 -top_routing_layer $routing_top($level) -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  puts "ECO: timing met on the routed design, nothing changed"
}

save_stage eco

extract_routed
report_stage_timing eco
report_figures eco "" [dict create router_violations $violations]
