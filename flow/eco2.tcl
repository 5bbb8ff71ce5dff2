source $::env(FLOW_SCRIPTS)/lib/setup.tcl
source $::env(FLOW_SCRIPTS)/lib/stages.tcl

# ECO 2: the partition grid's M4-M5 vias over the memories' M4 supply pins
# get an M4 part that is legal with the memories black-boxed. The via keeps
# its name, its two V4 cuts and its M5 part. Its M4 part was 0.216 x 0.096
# um, the whole crossing of stripe and pin, and an even multiple of M4's
# 24 nm width. It becomes 0.264 x 0.082 um: no taller than the two cuts
# (24 nm each, 34 nm apart), so still inside the 0.096 um pin, and 24 nm
# wider on each side, so that M4 encloses the cuts by 11 nm or more on two
# opposite sides on the 24 nm grid of M4's vertical edges.
set released $::env(ECO_FROM)/$level.odb
set ::clock_tree_built 1
read_physical
read_timing
read_db $released
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Memories' supply pins on M4, by net
set pins [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        dict lappend pins [$net getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
puts "ECO2 memory supply pins on M4: [join [lmap net [dict keys $pins] {format "%s %d" $net [llength [dict get $pins $net]]}] {, }]"

proc m4_box {via x y} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} {
      return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  error "via [$via getName] has no M4 shape"
}

proc within {inner outer} {
  lassign $inner x1 y1 x2 y2
  lassign $outer u1 v1 u2 v2
  expr {$x1 >= $u1 && $y1 >= $v1 && $x2 <= $u2 && $y2 <= $v2}
}

proc overlapping {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second u1 v1 u2 v2
  expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}
}

# Grid vias that land on those pins. A via that only partly overlaps a pin
# would need a shape of its own, so it stops the ECO.
set targets {}
foreach net_name [dict keys $pins] {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} {
        continue
      }
      set via [$sbox getBlockVia]
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set shape [m4_box $via $x $y]
      set pin_found {}
      foreach pin [dict get $pins $net_name] {
        if {[within $shape $pin]} {
          set pin_found $pin
        } elseif {[overlapping $shape $pin]} {
          error "via [$via getName] at $x $y on $net_name overlaps a memory pin only in part"
        }
      }
      if {$pin_found ne {}} {
        lappend targets [list $sbox $via $x $y $pin_found]
      }
    }
  }
}

# Every use of the grid's two-cut via lies on a memory pin, so the via's own
# definition is redrawn and each placement keeps its name and place. A
# renamed via would count as a change on V4 and M5 too.
set via_name via4_5_216_96_2_1_250_58
set via [$block findVia $via_name]
if {$via eq "NULL"} {
  error "no via $via_name in $released"
}
set uses 0
foreach net_name [dict keys $pins] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] eq $via} {
        incr uses
      }
    }
  }
}
foreach target $targets {
  if {[lindex $target 1] ne $via} {
    error "a via over a memory pin is [[lindex $target 1] getName], not $via_name"
  }
}
if {$uses != [llength $targets]} {
  error "$via_name has $uses uses, of which [llength $targets] lie on memory pins"
}
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $pins [$net getName]]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] eq $via} {
          error "$via_name is used on [$net getName], which reaches no memory pin"
        }
      }
    }
  }
}

# The cuts and the M5 part must stay the same, shape for shape.
proc shapes {via skipped} {
  set found {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer ne $skipped} {
      lappend found [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $found]
}
set kept [shapes $via M4]
set params [$via getViaParams]
$params setXBottomEnclosure 24
$params setYBottomEnclosure 0
$via setViaParams $params
if {[shapes $via M4] ne $kept} {
  error "the redrawn via changes more than M4: [shapes $via M4]"
}
lassign [m4_box $via 0 0] x1 y1 x2 y2
if {[list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] ne {264 82}} {
  error "the redrawn via's M4 part is [expr {$x2 - $x1}] x [expr {$y2 - $y1}]"
}
puts "ECO2 redrawn via $via_name: [join [shapes $via {}] {, }]"

set inside 0
foreach target $targets {
  lassign $target sbox target_via x y pin
  if {![within [m4_box $via $x $y] $pin]} {
    error "the new M4 part at $x $y leaves the memory pin $pin"
  }
  incr inside
}
if {$inside == 0} {
  error "no grid via lands on a memory supply pin"
}
puts "ECO2 vias changed: $inside of [llength $targets] on memory supply pins"

save_stage eco2

extract_routed
write_spef $results/eco2/$level.spef
