# Netlist reading shared by the scan shift and reset checks

# Cell counts of every module in FILES, as a dict of module, cell and count
proc netlist_modules {files} {
  set modules {}
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
  foreach file $files {
    if {![file readable $file]} {
      error "cannot read $file"
    }
    set channel [open $file]
    set module ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
        set module $name
        dict set modules $module {}
        continue
      }
      if {[regexp {^\s*endmodule} $line]} {
        set module ""
        continue
      }
      if {$module eq ""} {
        continue
      }
      if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> cell]
          && [lsearch -exact $keywords $cell] < 0} {
        dict update modules $module cells {
          dict incr cells $cell
        }
      }
    }
    close $channel
    if {$module ne ""} {
      error "module $module in $file has no endmodule"
    }
  }
  return $modules
}

# Leaf cell counts below TOP, with every instance of a defined module expanded
proc netlist_leaf_cells {modules top} {
  set leaves {}
  dict for {cell count} [dict get $modules $top] {
    if {[dict exists $modules $cell]} {
      dict for {leaf leaf_count} [netlist_leaf_cells $modules $cell] {
        dict incr leaves $leaf [expr {$count * $leaf_count}]
      }
    } else {
      dict incr leaves $cell $count
    }
  }
  return $leaves
}

# Ports of TOP in FILE, from the declarations that follow its header, as a
# list of {direction name width}
proc netlist_ports {file top} {
  set channel [open $file]
  set inside 0
  set ports {}
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp "^\\s*module\\s+$top\\M" $line]
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);} $line -> direction range names]} {
      set width 1
      if {[regexp {\[\s*(\d+)\s*:\s*(\d+)\s*\]} $range -> msb lsb]} {
        set width [expr {abs($msb - $lsb) + 1}]
      }
      foreach name [split [regsub -all {\s+} $names ""] ,] {
        lappend ports [list $direction $name $width]
      }
    }
  }
  close $channel
  if {[llength $ports] == 0} {
    error "no port declarations for $top in $file"
  }
  return $ports
}

# The kit's behavioural models, used where they lie
proc kit_model_files {} {
  set folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set files [lsort [glob -nocomplain $folder/asap7sc7p5t_*_RVT_*.v]]
  if {[llength $files] != 5} {
    error "expected five cell model files in $folder, found [llength $files]"
  }
  lappend files $folder/empty.v
  return $files
}

# Writes OUT with a module for every low and super-low threshold cell that
# LEAVES names, each passing its pins to the regular cell of the same
# function. The kit ships models for the regular threshold only.
proc write_flavour_models {leaves out} {
  set models {}
  foreach file [kit_model_files] {
    set channel [open $file]
    set base ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^module (\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;} $line -> base pins]} {
        set pin_names [split [regsub -all {\s+} $pins ""] ,]
        dict set models $base [list $pin_names {}]
      } elseif {$base ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
        dict update models $base entry {
          lset entry 1 end+1 "  $direction [string trim $names];"
        }
      } elseif {[regexp {^endmodule} $line]} {
        set base ""
      }
    }
    close $channel
  }
  set channel [open $out w]
  puts $channel "// Low and super-low threshold cells as their regular twins, written by tests/scan/netlist.tcl"
  set missing {}
  foreach cell [lsort [dict keys $leaves]] {
    if {[regexp {^(\w+)_ASAP7_75t_R$} $cell -> base]} {
      if {![dict exists $models $base]} {
        lappend missing $cell
      }
      continue
    }
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $cell -> base]} {
      continue
    }
    if {![dict exists $models $base]} {
      lappend missing $cell
      continue
    }
    lassign [dict get $models $base] pin_names declarations
    if {[llength $pin_names] == 0} {
      puts $channel "module $cell;\nendmodule"
      continue
    }
    set connections {}
    foreach pin $pin_names {
      lappend connections ".$pin\($pin\)"
    }
    puts $channel "module $cell ([join $pin_names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  ${base}_ASAP7_75t_R twin ([join $connections {, }]);"
    puts $channel "endmodule"
  }
  close $channel
  return $missing
}
