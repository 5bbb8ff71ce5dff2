source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/stages.tcl

load_built_stage eco

# Final checks
file mkdir $results/final
check_placement -verbose
set antennas [check_antennas -report_file $results/final/$level.antenna.rpt]
set markers [count_markers $results/final/$level.drc.rpt]

save_stage final

extract_routed
write_spef $results/final/$level.spef
write_clock_arrivals $results/final/$level.clock_arrivals.rpt
report_stage_timing final
report_figures final "" [dict create router_violations $markers antenna_violations $antennas]
