# Setup of the four-state reset check of gsch_top
#   tclsh xreset.tcl FOLDER netlist|rtl AXI_CHAINS FILE...
# AXI_CHAINS lists the scan chains that shift on clk_axi. Their outputs
# belong to the AXI domain, whose reset passes through clk_axi's reset
# synchronizer, so they are judged with the AXI outputs, once
# s_axil_aresetn is released.

source [file join [file dirname [info script]] .. scan netlist.tcl]

proc fail {message} {
  puts "FAIL xreset: $message"
  exit 1
}

proc scan_width {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    set channel [open $file]
    set inside 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*module\s+gsch_top\M} $line]} {
        set inside 1
      } elseif {$inside && [regexp {^\s*endmodule} $line]} {
        break
      } elseif {$inside && [regexp {(input|output)\s+(?:wire\s+)?\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*scan_in\M} $line -> direction msb lsb]} {
        close $channel
        return [expr {abs($msb - $lsb) + 1}]
      }
    }
    close $channel
  }
  fail "no scan_in port of gsch_top in the files given"
}

lassign $argv folder kind axi_chains
set files [lrange $argv 3 end]
if {[llength $files] == 0 || [lsearch -exact {netlist rtl} $kind] < 0} {
  fail "usage: xreset.tcl FOLDER netlist|rtl AXI_CHAINS FILE..."
}
file mkdir $folder

set chains [scan_width $files]
set axi_mask [string repeat 0 $chains]
foreach chain $axi_chains {
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chains} {
    fail "AXI chain '$chain' is not one of the $chains scan chains"
  }
  set position [expr {$chains - 1 - $chain}]
  set axi_mask [string replace $axi_mask $position $position 1]
}
set channel [open $folder/xreset_setup.svh w]
puts $channel "  localparam int SCAN_CHAINS = $chains;"
puts $channel "  localparam logic \[SCAN_CHAINS-1:0\] AXI_CHAINS = $chains'b$axi_mask;"
close $channel

set models {}
if {$kind eq "netlist"} {
  if {[catch {
    set leaves [netlist_leaf_cells [netlist_modules $files] gsch_top]
    foreach cell [dict keys $leaves] {
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell]} {
        error "no model for cell $cell"
      }
    }
    set missing [write_flavour_models $leaves $folder/cell_flavours.v]
    if {[llength $missing] > 0} {
      error "the kit has no model for [join $missing {, }]"
    }
    set models [concat [kit_model_files] [list $folder/cell_flavours.v]]
  } message]} {
    fail $message
  }
}

set channel [open $folder/files.f w]
foreach file [concat $models $files [list [file join [file dirname [info script]] xreset_tb.sv]]] {
  puts $channel [file join [pwd] $file]
}
puts $channel "+incdir+[file join [pwd] $folder]"
close $channel
puts "xreset: $kind of gsch_top with $chains scan chains, [llength $files] files"
