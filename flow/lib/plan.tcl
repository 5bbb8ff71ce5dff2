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

# Partition cores as RTL freeze sized them, from the base's synthesis at 52%
# and 46%. A speed grade builds its partitions in these cores whatever its
# own netlist's area, since they keep their places in the top's floorplan.
set plan_frozen_core(gsch_slice) {64.692 72.900}
set plan_frozen_core(gsch_engine) {121.770 142.290}

# rows and sites
set plan_row_height 0.27
set plan_site_width 0.054

# Partitions sit on a 0.192 um grid in y, the common step of the M4 and M6
# tracks, so that their pins stay on the top's tracks in either orientation.
set plan_track_step 0.192

# In x they sit on 0.432 um, the common step of the sites and the M5 tracks,
# so that the engine's north pins on M5 stay on the top's tracks.
set plan_partition_step 0.432

# slice pin group centre, as a share of the slice height
set plan_pin_share 0.6

# Signal pins alternate between M4 and M6, so a group takes half the edge.
set plan_pin_pitch 0.096
set plan_pin_layers {M4 M6}

# Macro pins are 24 nm squares on M4 at the macro's edge. With the pin
# column under an M5 track the router drops vias on the pins, whose M4
# enclosure then reaches the macro's own supply rails. So a macro is moved
# towards its pin side, a site at a time, until its pins lie between M5
# tracks (offset 0.012 um, pitch 0.048 um). The channels in front of the
# pins are one gap wider than planned to leave room for that.
proc clear_of_m5_tracks {x width orientation} {
  global plan_site_width
  set step [expr {$orientation in {MY R180} ? $plan_site_width : -$plan_site_width}]
  for {set tries 0} {$tries < 8} {incr tries} {
    set pin [expr {$orientation in {MY R180} ? $x + $width - 0.012 : $x + 0.012}]
    set offset [expr {fmod($pin - 0.012 + 1000 * 0.048, 0.048)}]
    if {$offset >= 0.012 - 1e-6 && $offset <= 0.036 + 1e-6} {
      return $x
    }
    set x [expr {$x + $step}]
  }
  error "no place for a macro at $x clear of the M5 tracks"
}

# Macros that stand back to back keep this gap, so that their obstructions
# keep the metal spacing. Channels in front of macro pins get it too.
set plan_macro_gap 0.432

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
  global plan_macro_channel plan_macro_gap
  lassign [master_size fakeram_256x128] bank_width bank_height
  return [expr {4 * $bank_width + 2 * ($plan_macro_channel + $plan_macro_gap)}]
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

# An M5 strip over the pin edge of each macro. Without it the router climbs
# from a pin straight to M5, and that via's M4 enclosure runs into the
# macro's own supply rails, one pin pitch away. The pins are then reached on
# M4 and leave upward in the halo.
set plan_pin_strip 0.25

proc block_pin_edge_vias {macros} {
  global plan_pin_strip
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer M5]
  set strip [ord::microns_to_dbu $plan_pin_strip]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getOrient] in {MY R180}} {
      set x0 [expr {[$box xMax] - $strip}]
      set x1 [$box xMax]
    } else {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + $strip}]
    }
    odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
  }
}
