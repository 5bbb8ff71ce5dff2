source $::env(FLOW_SCRIPTS)/lib/setup.tcl

load_stage floorplan

set_routing_layers -signal M2-M7 -clock M4-M7

# The base's port and repair buffers stay; the top's cells are placed anew
# on the smaller core.
global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage_timing place
