source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/scan.tcl

load_stage floorplan

scan_swap {}

set_routing_layers -signal M2-M6 -clock M4-M6

# first placement, for stitching only
global_placement -skip_io -density 0.65

scan_stitch {
  clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]} {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]}}
} {rst_n 0 {rst_n_q$_DFF_P_/QN} 1}

global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage_timing place
