source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/stages.tcl

load_stage place $stage_corners
set_level_layers
set_clock_wires

# Tree from the clock pin at the middle of the inner edge
size_clock_gates
set detached [detach_macro_clocks]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew 30
hang_on_leaves $detached
buffer_macro_clocks
detailed_placement

read_built_constraints
estimate_parasitics -placement
report_figures cts built

repair_setup_and_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_stage_timing cts
report_figures cts
