# gsch_top, functional mode (times in ps, capacitances in fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# AXI4-Lite clock
# clk_axi is defined on the buffer behind the divide-by-two register, since the clock tree
# builder fails on a generated clock at a register's own output.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins u_clock_divider.u_clock_buffer/Y]

# The north neighbour clocks its side of the link with clk_axi as it leaves on s_axil_aclk.
# After the tree is built the pin has a buffer of its own on the divider's output, ahead of
# clk_axi's buffer, so it is generated from clk as clk_axi is.
create_generated_clock -name s_axil_aclk -source [get_ports clk] -divide_by 2 [get_ports s_axil_aclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# The layout flow sets SCAN_ENABLE_FREE and times scan_en as an input, so that shift paths get hold repair too.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Scan enable is low in functional mode, so flops take their data inputs and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {gnt_valid gnt_data*}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Core reset
# rst_n also closes arr_ready in the first cycle of a reset.
set_input_delay {*}$core -max 450 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Arrivals (west)
set_input_delay {*}$core -max 450 [get_ports {arr_valid arr_data*}]
set_input_delay {*}$core -min 0 [get_ports {arr_valid arr_data*}]
set_output_delay {*}$core -max 450 [get_ports arr_ready]
set_output_delay {*}$core -min 0 [get_ports arr_ready]

# Grants (east)
set_output_delay {*}$core -max 610 [get_ports {gnt_valid gnt_data*}]
set_output_delay {*}$core -min 0 [get_ports {gnt_valid gnt_data*}]
set_input_delay {*}$core -max 610 [get_ports gnt_ready]
set_input_delay {*}$core -min 0 [get_ports gnt_ready]

# AXI4-Lite (north), at the s_axil_aclk pin
set axi_inputs [get_ports s_axil_* -filter "direction == input"]
set axi_outputs [get_ports {s_axil_a*ready s_axil_w* s_axil_b* s_axil_r*} -filter "direction == output"]
set_input_delay -clock s_axil_aclk -max 1100 $axi_inputs
set_input_delay -clock s_axil_aclk -min 0 $axi_inputs
set_output_delay -clock s_axil_aclk -max 1100 $axi_outputs
set_output_delay -clock s_axil_aclk -min 0 $axi_outputs

# Forwarded clock (north)
# s_axil_aclk leaves as a clock and is also an output endpoint, so the router times it as data
# against the next edge of clk. An output delay of the period less 714 ps, the insertion cap of
# the divided clock, holds its edges at the pin within that cap of the clk edge that makes them.
# The early side allows the 100 ps skew ahead of that edge, so that ideal clocks pass before the
# tree is built.
set_output_delay -clock clk -max [expr {1111 - 714}] [get_ports s_axil_aclk]
set_output_delay -clock clk -min 100 [get_ports s_axil_aclk]

# Scan chains
# A free scan enable is static while the block works, so it gets the whole period.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set_input_delay {*}$core 0 [get_ports scan_en]
}

# The chains carry nothing in functional mode. A third of the period keeps the tester ports
# clear of the partitions' own scan budgets.
set_input_delay {*}$core -max 333 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 333 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Divider reset
# s_axil_aresetn comes 1,100 ps after an edge of s_axil_aclk and cannot make the next edge of
# clk, so it enters the clk domain through the two-flop synchronizer u_axi_reset_sync. Its path
# to the first stage is bounded by one period of clk_axi instead, with no hold check.
set_max_delay 2222 -ignore_clock_latency -from [get_ports s_axil_aresetn] -to [get_pins u_axi_reset_sync.sync_stage1*/D]
# The first stage may go metastable whatever the hold margin, and the second stage resolves it.
set_false_path -hold -from [get_ports s_axil_aresetn] -to [get_pins u_axi_reset_sync.sync_stage1*/D]
