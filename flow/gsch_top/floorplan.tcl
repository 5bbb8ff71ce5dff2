source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/plan.tcl
source $::env(FLOW_SCRIPTS)/lib/pins.tcl

load_netlist

# Outline from the placed partitions: slices 0 and 2 west of the engine's
# column, 1 and 3 east, with one channel between neighbours. The column also
# holds the register file north of the engine, and the south strip stays
# empty for the packet buffer.
lassign [master_size gsch_slice] slice_width slice_height
lassign [master_size gsch_engine] engine_width engine_height
set channel $plan_partition_channel
set margin $plan_edge_margin
set space $plan_core_space
set north [north_slice_offset $slice_height]
set column_height [expr {max($north + $slice_height, $engine_height + $plan_register_height)}]
set die_width [snap_up [expr {2 * $slice_width + $engine_width + 2 * $channel + 2 * $margin}] $plan_site_width]
set die_height [snap_up [expr {($column_height + 2 * $margin) / (1.0 - $plan_south_share)}] $plan_track_step]
set strip [expr {$plan_south_share * $die_height}]
set base [snap_up [expr {$strip + $margin}] $plan_track_step]
puts [format "FLOOR: die %.3f x %.3f um (%.3f:1), south strip %.3f um, partitions from y %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip $base]

# The core starts above the south strip, so the strip gets no rows, cells or
# grid, and the second revision only moves the die's south edge.
set core_bottom [snap_up $strip $plan_row_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space $core_bottom [expr {$die_width - $space}] [expr {$die_height - $space}]]
source $platform/openRoad/make_tracks.tcl

# Partitions. The west slices are mirror images, so every slice has its pins
# on the edge that faces the engine.
set west [snap_down $margin $plan_partition_step]
set middle [snap_down [expr {$margin + $slice_width + $channel}] $plan_partition_step]
set east [snap_down [expr {$middle + $engine_width + $channel}] $plan_partition_step]
set upper [expr {$base + $north}]
foreach {name x y orientation} [list \
    u_slice0 $west $upper MY \
    u_slice1 $east $upper R0 \
    u_slice2 $west $base MY \
    u_slice3 $east $base R0 \
    u_engine $middle $base R0] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Arrivals enter at the west channel, grants leave at the east one, and the
# register file and clock come from the north, over the engine's column.
set channel_center [expr {$base + ($slice_height + $north) / 2.0}]
place_pin_group left {arr_valid arr_data* arr_ready} $channel_center $plan_pin_pitch $plan_pin_layers
place_pin_group right {gnt_valid gnt_data* gnt_ready} $channel_center $plan_pin_pitch $plan_pin_layers
place_pin_group top {scan_in* rst_n s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* clk s_axil_aclk s_axil_ar* s_axil_r* scan_en scan_out*} \
  [expr {$middle + $engine_width / 2.0}] $plan_pin_pitch {M5 M7}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

source $::env(FLOW_SCRIPTS)/gsch_top/pdn.tcl

save_stage floorplan
