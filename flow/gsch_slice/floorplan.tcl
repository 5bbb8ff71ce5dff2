source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/plan.tcl
source $::env(FLOW_SCRIPTS)/lib/pins.tcl

load_netlist

# An operation enters at the inner (west) edge, writes its slot, and climbs
# through levels 9, 8 and 7 to the flop levels and the root, which lie back
# at the inner edge. So the slots stand at the outer edge facing west, the
# level 9 macros face them across one logic channel, and levels 8 and 7 stand
# back to back with level 9, facing the flop levels. Each entry gives a
# pattern, the macro's place counted from the outer edge in macro widths and
# channels, its orientation, and the edge (north or south) that it touches.
set macro_plan {
  {{slots_low}                        0 0 R0 north}
  {{slots_high}                       0 0 R0 south}
  {{level\[9\].*nodes_low}            1 1 MY north}
  {{level\[9\].*nodes_high}           1 1 MY south}
  {{level\[8\]}                       2 1 R0 north}
  {{level\[7\]}                       2 1 R0 south}
}

# Macro boxes for a core whose right edge, bottom and top are given
proc planned_macros {macros core_right core_bottom core_top} {
  global macro_plan plan_macro_channel plan_site_width plan_macro_gap
  lassign [master_size fakeregfile_128x64] macro_width macro_height
  set planned {}
  foreach entry $macro_plan {
    lassign $entry pattern widths channels orientation edge
    set matches {}
    foreach macro $macros {
      if {[regexp $pattern [string map {\\ ""} [$macro getName]]]} {
        lappend matches $macro
      }
    }
    if {[llength $matches] != 1} {
      error "macro pattern $pattern matches [llength $matches] macros"
    }
    set macro [lindex $matches 0]
    set height [ord::dbu_to_microns [[$macro getMaster] getHeight]]
    set x [snap_down [expr {$core_right - ($widths + 1) * $macro_width - $channels * $plan_macro_channel - $widths * $plan_macro_gap}] $plan_site_width]
    set x [clear_of_m5_tracks $x $macro_width $orientation]
    if {$edge eq "north"} {
      set y [snap_down [expr {$core_top - $height}] 0.048]
    } else {
      set y [snap_up $core_bottom 0.048]
    }
    lappend planned [list $macro $orientation $x $y [expr {$x + $macro_width}] [expr {$y + $height}]]
  }
  return $planned
}

# Area
set macros [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]]
set cell_area [standard_cell_area]
set halo $plan_halo
set space $plan_core_space
set core_height $plan_slice_core_height
set boxes {}
foreach entry [planned_macros $macros 0.0 $space [expr {$space + $core_height}]] {
  lappend boxes [lrange $entry 2 5]
}
set macro_area [blocked_area $boxes $halo [list -1000.0 $space 0.0 [expr {$space + $core_height}]]]
set core_area [expr {$cell_area / $plan_utilization(gsch_slice) + $macro_area}]

lassign [master_size fakeregfile_128x64] macro_width macro_height
set core_width [snap_up [expr {$core_area / $core_height}] $plan_site_width]
set least_width [expr {3 * $macro_width + $plan_macro_channel + 2 * $plan_macro_gap + $halo + 14.0}]
if {$core_width < $least_width} {
  puts "FLOOR: the macros need a core $least_width um wide, above the $core_width um that the area gives"
  set core_width [snap_up $least_width $plan_site_width]
}
if {[info exists ::env(FLOW_GRADE)]} {
  lassign $plan_frozen_core(gsch_slice) core_width core_height
  puts [format "FLOOR: the grade keeps the frozen core of %.3f x %.3f um" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $space}]
set die_height [expr {$core_height + 2 * $space}]
puts [format "FLOOR: cells %.1f um2, macros with halos %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space $space [expr {$space + $core_width}] [expr {$space + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Macros
set placed {}
foreach entry [planned_macros $macros [expr {$space + $core_width}] $space [expr {$space + $core_height}]] {
  lassign $entry macro orientation x y
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
  $macro setPlacementStatus FIRM
  lappend placed [$macro getName]
}
if {[llength [lsort -unique $placed]] != [llength $macros]} {
  error "placed [llength [lsort -unique $placed]] of [llength $macros] macros"
}
block_pin_edge_vias $macros

# Pins on the inner (west) edge, which the mirrored west copies turn east
place_pin_group left {op_valid op_id* op_key* scan_in* rst_n scan_en scan_out* root_ready root_tag* root_id* root_key*} \
  [expr {$plan_pin_share * $die_height}] $plan_pin_pitch $plan_pin_layers

# The clock pin stands apart at the middle of the edge, so the top's branches
# to a north and a south slice come out the same length.
place_pin -pin_name clk -layer M6 -location [list 0.0 [snap_down [expr {$die_height / 2.0}] $plan_track_step]] -force_to_die_boundary

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_SCRIPTS)/lib/partition_pdn.tcl

save_stage floorplan
