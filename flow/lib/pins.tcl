# Pin columns and rows placed in a given order

# Ports of a pattern list, each bus from its highest bit down.
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {[regexp {\[(\d+)\]$} $name -> index]} {
        lappend bits [list $index $name]
      } else {
        lappend bits [list 0 $name]
      }
    }
    if {$bits eq {}} {
      error "no port matches $pattern"
    }
    foreach bit [lsort -integer -decreasing -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Places ports along one edge, centred on a coordinate along that edge.
# Pins alternate between the two layers given, one pitch apart.
proc place_pin_group {edge patterns center pitch layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set x_low [ord::dbu_to_microns [$die xMin]]
  set y_low [ord::dbu_to_microns [$die yMin]]
  set x_high [ord::dbu_to_microns [$die xMax]]
  set y_high [ord::dbu_to_microns [$die yMax]]
  set names [ordered_ports $patterns]
  set count [llength $names]
  set span [expr {($count - 1) * $pitch}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set down [expr {$center + $span / 2.0 - $index * $pitch}]
    set across [expr {$center - $span / 2.0 + $index * $pitch}]
    switch $edge {
      left   { set location [list $x_low $down] }
      right  { set location [list $x_high $down] }
      top    { set location [list $across $y_high] }
      bottom { set location [list $across $y_low] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $count
}
