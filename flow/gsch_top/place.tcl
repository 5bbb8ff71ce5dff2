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
} {rst_n 0 s_axil_aresetn 0 {core_reset_n_q$_DFF_P_/QN} 1 {axi_reset_n_q$_DFF_P_/QN} 1}

# A buffer behind every input port, so that no port drives logic directly
buffer_ports -inputs

global_placement -timing_driven -routability_driven -density 0.6

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage place
report_stage_timing place
