source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/stages.tcl
source $::env(FLOW_SCRIPTS)/lib/scan.tcl

load_stage place $stage_corners
set_level_layers
set_clock_wires

# clk_axi is defined on the buffer behind the divider, so the buffer stays.
set_dont_touch [get_cells u_clock_divider.u_clock_buffer]

# The tree starts at the clk pin at the north centre. The partitions' clock
# pins are sinks with their own tree delay from their timing models, and
# the top's registers are balanced against that.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -max_skew 40

# The tree builder clocks the divider from high up the trunk, about 200 ps
# ahead of the registers. The divider is a clk sink like any other and must
# stay within the skew, so it moves onto the nearest leaf of the register
# tree.
set dividers {}
foreach name [lsort -unique [clock_source_flops]] {
  set iterm [[[ord::get_db_block] findInst $name] findITerm CLK]
  lappend dividers [list $iterm [$iterm getNet]]
  $iterm disconnect
}
hang_on_leaves $dividers

# clk_axi leaves on s_axil_aclk. With the port on the root net of the
# clk_axi tree, the north neighbour's load on the pin would move the clock of
# every clk_axi register, and the timing model, which sweeps the pin's load
# table, would take that clock with 0 fF early and 184 fF late. A buffer of
# its own, beside the pin, drives the port from the divider's output ahead
# of the tree's root buffer. Fed from behind the root buffer, the port got
# no arc at all in the timing model. The buffer goes in after the tree, so
# that the tree builder does not take it for a sink.
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm s_axil_aclk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$pin_box yMin]]
set divided [[[$block findInst u_clock_divider.u_clock_buffer] findITerm A] getNet]
set port_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports s_axil_aclk] \
  -buffer_name aclk_port_buffer -net_name clk_axi_root -location [list $pin_x [expr {$pin_y - 2.0}]]]
set port_input [[$block findInst [get_full_name $port_buffer]] findITerm A]
$port_input disconnect
$port_input connect $divided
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
