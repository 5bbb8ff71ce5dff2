# gsch_slice_1ghz, the 1.0 GHz grade's scan shift mode (times in ps, capacitances in fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Scan enable
# It is high while shifting, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n op_* scan_en scan_in*}]
set_load 10 [all_outputs]

# Port budgets
# The same shares of the shift period as in functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and operations from the engine
set_input_delay {*}$outside -max 7500 [get_ports {rst_n op_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n op_*}]

# Root to the engine
set_output_delay {*}$outside -max 7500 [get_ports root_*]
set_output_delay {*}$outside -min 0 [get_ports root_*]

# Scan chains
set_input_delay {*}$outside -max 7500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 7500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
