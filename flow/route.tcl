source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/stages.tcl

load_built_stage cts

# Global route and repair
# The global router keeps 20% of each layer in reserve, not the platform's
# 25%. At 25% the engine's east pin band overflowed by one or two tracks on
# one gcell edge, and the detailed router still closed through it with no
# violation.
set_global_routing_layer_adjustment M2-$routing_top($level) 0.20
file mkdir $results/global
set congestion $results/global/$level.congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
set first_overflow [count_overflow $congestion]
estimate_parasitics -global_routing
report_figures global routed [dict create overflow_edges $first_overflow]

repair_setup_and_hold
detailed_placement
check_placement -verbose

# The repaired placement is routed again in full. It takes seconds here, and
# its report is the one that the router's start is judged by. The first
# route's markers stay in the database and would be written into this
# report again, so they are dropped first.
foreach category [[ord::get_db_block] getMarkerCategories] {
  odb::dbMarkerCategory_destroy $category
}
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
set overflow [count_overflow $congestion]

estimate_parasitics -global_routing
save_stage global
report_stage_timing global
report_figures global "" [dict create overflow_edges $overflow]

# Detailed routing starts only without overflow and near closure, since an
# ECO can mend only a few paths.
set setup_floor -25.0
set worst [sta::worst_slack -max]
if {$overflow > 0} {
  error "$overflow gcell edges overflow after global route: not routed"
}
if {$worst < $setup_floor} {
  error [format "setup slack %.1f ps at global route, below %.1f ps: not routed" $worst $setup_floor]
}

# Fillers go in ahead of the router, because decaps added after it can sit
# too close to its wires.
fill_rows
check_placement -verbose

file mkdir $results/route
detailed_route -output_drc $results/route/$level.drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $routing_top($level) -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $results/route/$level.antenna.rpt]
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage route

extract_routed
report_stage_timing route
report_figures route "" [dict create router_violations $violations antenna_violations $antennas]
