source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/scan.tcl

load_stage floorplan

# The divider and the reset synchronizer stay off the chains.
scan_swap {*u_*sync*}

set_routing_layers -signal M2-M7 -clock M4-M7

# first placement, for stitching only
global_placement -skip_io -density 0.6

scan_stitch {
  clk {{scan_in[24] scan_out[24]} {scan_in[25] scan_out[25]}}
  clk_axi {{scan_in[26] scan_out[26]}}
}

global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage_timing place
