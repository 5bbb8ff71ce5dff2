# gsch_engine_1ghz, the 1.0 GHz grade's functional mode (times in ps, capacitances in fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The length banks have a typical view only, so their own delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan enable
# The layout flow sets SCAN_ENABLE_FREE and times scan_en as an input, so that shift paths get hold repair too.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Scan enable is low in functional mode, so flops take their data inputs and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n arr_valid arr_data* gnt_ready root* cfg_* scan_en scan_in*}]
set_load 10 [all_outputs]

# Port budgets
# Every port is registered on both sides of the boundary. At 1.0 ns a quarter of the period
# left the partitions' input ports too little for their hold buffers, while the top's channel
# paths kept 484 ps or more (grade-1), so each partition keeps 35% for its side. The outside
# gets 650 ps, which leaves 315 ps here for the port flop, its buffer and hold padding, and
# the top 235 ps of channel after 100 ps of skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay {*}$outside -max 650 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Arrivals from the top's FIFO
set_input_delay {*}$outside -max 650 [get_ports {arr_valid arr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {arr_valid arr_data*}]
set_output_delay {*}$outside -max 650 [get_ports arr_ready]
set_output_delay {*}$outside -min 0 [get_ports arr_ready]

# Grants to the top's FIFO
set_output_delay {*}$outside -max 650 [get_ports {gnt_valid gnt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {gnt_valid gnt_data*}]
set_input_delay {*}$outside -max 650 [get_ports gnt_ready]
set_input_delay {*}$outside -min 0 [get_ports gnt_ready]

# Operations to the slices and their roots
set_output_delay {*}$outside -max 650 [get_ports op*]
set_output_delay {*}$outside -min 0 [get_ports op*]
set_input_delay {*}$outside -max 650 [get_ports root*]
set_input_delay {*}$outside -min 0 [get_ports root*]

# Register file, which the top keeps on clk_axi
set_input_delay {*}$outside -max 650 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max 650 [get_ports stat_*]
set_output_delay {*}$outside -min 0 [get_ports stat_*]

# Scan chains
# A free scan enable is static while the block works, so it gets the whole period.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set_input_delay {*}$outside 0 [get_ports scan_en]
}
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
