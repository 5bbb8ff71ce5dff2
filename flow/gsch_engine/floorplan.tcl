source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/plan.tcl
source $::env(FLOW_SCRIPTS)/lib/pins.tcl

load_netlist

# Banks in one row along the south edge, west to east. The remaining-length
# banks face each other across the arrival read-modify-write logic, next to
# the arrival pins. The total banks face each other on the grant side.
set banks {
  {{remaining\[0\]} MY}
  {{remaining\[1\]} R0}
  {{total\[0\]} MY}
  {{total\[1\]} R0}
}

# Slice buses face the slices' own pins, so each bit crosses its channel
# straight. Slices 0 and 2 stand west, 1 and 3 east, and 0 and 1 north.
set slice_pins [read_def_pins $::env(FLOW_BUILD)/gsch_slice/floorplan/gsch_slice.def]
lassign [dict get $slice_pins ""] slice_x0 slice_y0 slice_x1 slice_y1
set north [north_slice_offset [expr {$slice_y1 - $slice_y0}]]
set channel_center [expr {($slice_y1 - $slice_y0 + $north) / 2.0}]

proc slice_bus {index} {
  global slice_pins
  set bus {}
  dict for {name location} $slice_pins {
    if {[regexp {^(op|root)_(.*)$} $name -> kind rest]} {
      lappend bus [list $kind$index\_$rest [lindex $location 1] [lindex $location 2]]
    }
  }
  return $bus
}

# Stacks groups of pins, each pin {name y layer}, down one edge between low
# and high. A group keeps its shape and moves only as far as it must.
proc stack_groups {groups low high} {
  set shifts {}
  set ceiling $high
  foreach group $groups {
    set ys {}
    foreach pin $group {
      lappend ys [lindex $pin 1]
    }
    set top [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set shift [expr {min(0.0, $ceiling - $top)}]
    lappend shifts $shift
    set ceiling [expr {$bottom + $shift - 1.0}]
  }
  if {$ceiling + 1.0 < $low} {
    set floor $low
    set index [expr {[llength $groups] - 1}]
    for {} {$index >= 0} {incr index -1} {
      set ys {}
      foreach pin [lindex $groups $index] {
        lappend ys [lindex $pin 1]
      }
      set bottom [expr {[tcl::mathfunc::min {*}$ys] + [lindex $shifts $index]}]
      set top [expr {[tcl::mathfunc::max {*}$ys] + [lindex $shifts $index]}]
      if {$bottom < $floor} {
        lset shifts $index [expr {[lindex $shifts $index] + $floor - $bottom}]
        set top [expr {$top + $floor - $bottom}]
      }
      set floor [expr {$top + 1.0}]
    }
    if {$floor - 1.0 > $high} {
      error "pin groups need [expr {$floor - $low}] um of edge, [expr {$high - $low}] available"
    }
  }
  set placed {}
  foreach group $groups shift $shifts {
    foreach pin $group {
      lappend placed [lreplace $pin 1 1 [expr {[lindex $pin 1] + $shift}]]
    }
  }
  return $placed
}

proc uniform_group {patterns center} {
  global plan_pin_pitch plan_pin_layers
  set names [ordered_ports $patterns]
  set span [expr {([llength $names] - 1) * $plan_pin_pitch}]
  set group {}
  set index 0
  foreach name $names {
    set layer [lindex $plan_pin_layers [expr {$index % [llength $plan_pin_layers]}]]
    lappend group [list $name [expr {$center + $span / 2.0 - $index * $plan_pin_pitch}] $layer]
    incr index
  }
  return $group
}

proc offset_group {group offset} {
  set moved {}
  foreach pin $group {
    lappend moved [lreplace $pin 1 1 [expr {[lindex $pin 1] + $offset}]]
  }
  return $moved
}

proc group_span {group} {
  set ys {}
  foreach pin $group {
    lappend ys [lindex $pin 1]
  }
  return [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The west and east edges above the banks must hold both slice buses and
# the FIFO port, which can set the engine's height.
set edge_groups {}
foreach {edge north_index fifo south_index} {left 0 {arr_valid arr_data* arr_ready} 2 right 1 {gnt_valid gnt_data* gnt_ready} 3} {
  dict set edge_groups $edge [list \
    [offset_group [slice_bus $north_index] $north] \
    [uniform_group $fifo $channel_center] \
    [slice_bus $south_index]]
}
set edge_need 0.0
dict for {edge groups} $edge_groups {
  set need 4.0
  foreach group $groups {
    set need [expr {$need + [group_span $group] + 1.0}]
  }
  set edge_need [expr {max($edge_need, $need)}]
}

# Area
set halo $plan_halo
set space $plan_core_space
lassign [master_size fakeram_256x128] bank_width bank_height
set macros [macros_of fakeram_256x128]
set cell_area [standard_cell_area]
set row_width [engine_core_width]

# Bank boxes for a core of the given width, with the pairs at its west and
# east edges
proc planned_banks {core_width} {
  global banks macros plan_core_space plan_macro_channel plan_macro_gap plan_site_width
  lassign [master_size fakeram_256x128] bank_width bank_height
  set row_width [engine_core_width]
  set x $plan_core_space
  set y [snap_up $plan_core_space 0.048]
  set planned {}
  set index 0
  foreach bank $banks {
    lassign $bank pattern orientation
    set matches {}
    foreach macro $macros {
      if {[regexp $pattern [string map {\\ ""} [$macro getName]]]} {
        lappend matches $macro
      }
    }
    if {[llength $matches] != 1} {
      error "bank pattern $pattern matches [llength $matches] macros"
    }
    set left [clear_of_m5_tracks [snap_down $x $plan_site_width] $bank_width $orientation]
    lappend planned [list [lindex $matches 0] $orientation $left $y [expr {$left + $bank_width}] [expr {$y + $bank_height}]]
    set x [expr {$x + $bank_width}]
    if {$index % 2 == 0} {
      set x [expr {$x + $plan_macro_channel + $plan_macro_gap}]
    } else {
      set x [expr {$x + $core_width - $row_width}]
    }
    incr index
  }
  return $planned
}

proc bank_area {core_width core_height} {
  global plan_halo plan_core_space
  set boxes {}
  foreach entry [planned_banks $core_width] {
    lappend boxes [lrange $entry 2 5]
  }
  set top [expr {$plan_core_space + $core_height}]
  return [blocked_area $boxes $plan_halo [list $plan_core_space $plan_core_space [expr {$plan_core_space + $core_width}] $top]]
}

# The engine's column is as tall as the slices' stack, less the register
# file at its north end. The pairs of banks abut, or stand at the west and
# east edges with a logic channel between them wide enough for tapped rows.
set column [expr {[north_slice_offset [expr {$slice_y1 - $slice_y0}]] + $slice_y1 - $slice_y0}]
set height_cap [expr {$column - $plan_register_height - 2 * $space}]
set free_area [expr {$cell_area / $plan_utilization(gsch_engine)}]
set core_width [snap_up $row_width $plan_site_width]
set macro_area [bank_area $core_width $height_cap]
set core_area [expr {$free_area + $macro_area}]
if {$core_area / $core_width > $height_cap} {
  set wide [expr {$row_width + $plan_macro_channel}]
  set macro_area [bank_area $wide $height_cap]
  set core_area [expr {$free_area + $macro_area}]
  set core_width [snap_up [expr {max($wide, $core_area / $height_cap)}] $plan_site_width]
}
set least_height [expr {$bank_height + $halo + $edge_need}]
set core_height [snap_up [expr {max($core_area / $core_width, $least_height)}] $plan_row_height]
if {$core_height > $height_cap} {
  error [format "engine core of %.3f um exceeds the column's %.3f um" $core_height $height_cap]
}
if {[info exists ::env(FLOW_GRADE)]} {
  lassign $plan_frozen_core(gsch_engine) core_width core_height
  puts [format "FLOOR: the grade keeps the frozen core of %.3f x %.3f um" $core_width $core_height]
}
set die_width [expr {$core_width + 2 * $space}]
set die_height [expr {$core_height + 2 * $space}]
if {$core_area / $core_width < $least_height} {
  puts [format "FLOOR: the edge pins need a core %.3f um high, above the %.3f um that the area gives" $least_height [expr {$core_area / $core_width}]]
}
puts [format "FLOOR: cells %.1f um2, banks with halos %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $space $space [expr {$space + $core_width}] [expr {$space + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Banks
foreach entry [planned_banks $core_width] {
  lassign $entry macro orientation x y
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
  $macro setPlacementStatus FIRM
}
block_pin_edge_vias $macros

# West and east pins above the banks
set low [expr {[snap_up $space 0.048] + $bank_height + $halo + 1.0}]
set high [expr {$die_height - 1.0}]
dict for {edge groups} $edge_groups {
  foreach pin [stack_groups $groups $low $high] {
    lassign $pin name along layer
    set x [expr {$edge eq "left" ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer $layer -location [list $x $along] -force_to_die_boundary
  }
}

# Registers and clock from the north
place_pin_group top {stat_err_id* stat_err_inactive* stat_err_active* stat_err_oversize* stat_ready stat_list_count* scan_in* clk rst_n scan_en scan_out* stat_arrivals* stat_grants* cfg_degree* cfg_window*} \
  [expr {$die_width / 2.0}] $plan_pin_pitch {M5}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source $::env(FLOW_SCRIPTS)/lib/partition_pdn.tcl

save_stage floorplan
