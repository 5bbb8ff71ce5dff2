source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/plan.tcl

# The second revision starts from the base's placed top, whose netlist has
# its scan chains stitched, so it is neither synthesized nor stitched again.
read_physical
read_timing
read_db $::env(FLOW_BASE)/place/$level.odb
read_constraints
set_cell_choice

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]]
set strip [expr {$plan_south_share * $die_height}]

# Die: the south edge rises by the strip. The origin and the other three
# edges stay, so every west, east and north pin keeps its coordinates.
set south [expr {[$die yMin] + [ord::microns_to_dbu $strip]}]
$block setDieArea [odb::Rect [$die xMin] $south [$die xMax] [$die yMax]]
puts [format "FLOOR: die %.3f x %.3f um (%.3f:1), %.3f um ceded" \
  [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]] [expr {$die_height - $strip}] \
  [expr {double([$die xMax] - [$die xMin]) / ([$die yMax] - $south)}] $strip]

# Core: rows keep their grid, and those less than the core spacing above the
# new edge go, so that the core keeps the base's spacing on every side.
set lowest [expr {$south + [ord::microns_to_dbu $plan_core_space]}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $lowest} {
    odb::dbRow_destroy $row
    incr removed
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [[$inst getBBox] yMin] < $lowest} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
set core [$block getCoreArea]
set bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
$block setCoreArea [odb::Rect [$core xMin] $bottom [$core xMax] [$core yMax]]
set core [$block getCoreArea]
puts [format "FLOOR: %d rows and %d taps removed, core from y %.3f um" $removed $taps [ord::dbu_to_microns [$core yMin]]]

# Grid: rebuilt on the new core with the base's script
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source $::env(FLOW_SCRIPTS)/gsch_top/pdn.tcl

save_stage floorplan
