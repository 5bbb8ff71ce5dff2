# Floorplan figures shared by the levels

# utilization of standard cells over the core less macros and halos
set plan_utilization(gsch_slice) 0.52
set plan_utilization(gsch_engine) 0.46

set plan_halo 2.0

# Facing macro pins get a channel of 18 um, so its rows stay 14 um long
# after the halos and still get taps.
set plan_macro_channel 18.0

set plan_partition_channel 10.0
set plan_edge_margin 4.0
set plan_south_share 0.10

set plan_core_space 1.08

# Slice core height, 270 rows. With the first synthesis (standard cells of
# 1,309 um2 in a slice and 4,796 um2 in the engine) it gives the top an
# outline of about 1.52:1, with the engine's column as tall as two slices.
set plan_slice_core_height 72.9

# Room for the register file at the north end of the engine's column
set plan_register_height 10.0

# rows and sites
set plan_row_height 0.27
set plan_site_width 0.054

# Partitions sit on a 0.192 um grid in y, the common step of the M4 and M6
# tracks, so that their pins stay on the top's tracks in either orientation.
set plan_track_step 0.192

# slice pin group centre, as a share of the slice height
set plan_pin_share 0.6

# Signal pins alternate between M4 and M6, so a group takes half the edge.
set plan_pin_pitch 0.096
set plan_pin_layers {M4 M6}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The engine's least width follows from its row of banks: two facing pairs,
# each with a logic channel between the pins.
proc engine_core_width {} {
  global plan_macro_channel
  lassign [master_size fakeram_256x128] bank_width bank_height
  return [expr {4 * $bank_width + 2 * $plan_macro_channel}]
}

# The north slices stand one partition channel above the south ones; the
# engine's bottom edge lines up with the south slices'.
proc north_slice_offset {slice_height} {
  global plan_partition_channel plan_track_step
  return [snap_up [expr {$slice_height + $plan_partition_channel}] $plan_track_step]
}

# Die box, and centre and layer of each pin, of a DEF, in microns
proc read_def_pins {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
  regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
  set pins [dict create]
  dict set pins "" [list [expr {double($x0) / $units}] [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  set section [string range $text $start $end]
  foreach {match name layer x y} [regexp -all -inline {\n\s*- (\S+) \+ NET[^;]*?LAYER (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $section] {
    dict set pins [string map {\\ ""} $name] [list [expr {double($x) / $units}] [expr {double($y) / $units}] $layer]
  }
  return $pins
}

# Area of the union of boxes {x0 y0 x1 y1}, each first grown by a halo and
# clipped to a window
proc blocked_area {boxes halo window} {
  lassign $window wx0 wy0 wx1 wy1
  set grown {}
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  foreach entry $boxes {
    lassign $entry x0 y0 x1 y1
    set x0 [expr {max($wx0, $x0 - $halo)}]
    set y0 [expr {max($wy0, $y0 - $halo)}]
    set x1 [expr {min($wx1, $x1 + $halo)}]
    set y1 [expr {min($wy1, $y1 + $halo)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend grown [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set xm [expr {($xa + $xb) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set ym [expr {($ya + $yb) / 2.0}]
      foreach entry $grown {
        lassign $entry x0 y0 x1 y1
        if {$xm > $x0 && $xm < $x1 && $ym > $y0 && $ym < $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}
