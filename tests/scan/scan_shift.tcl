# Scan shift check of a stitched netlist
#   tclsh scan_shift.tcl prepare FOLDER TOP DIVIDED_CHAINS FILE...
#   tclsh scan_shift.tcl judge FOLDER
# FILE lists the level's netlist first. DIVIDED_CHAINS are the chains on clk_axi.

source [file join [file dirname [info script]] netlist.tcl]

# Longest chain that can be measured, and the cycles shifted to do it
set longest_measurable 4096
set walking_bits 128
set key_bits 256
set cycles [expr {$longest_measurable + $walking_bits + $key_bits}]

proc fail {message} {
  puts "FAIL scan_shift: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc absolute {path} {
  return [file join [pwd] $path]
}

proc invert {bits} {
  return [string map {0 1 1 0} $bits]
}

proc prepare {folder top divided files} {
  global cycles walking_bits

  file mkdir $folder
  file delete $folder/samples.txt
  set modules [netlist_modules $files]
  if {![dict exists $modules $top]} {
    fail "no module $top in [lindex $files 0]"
  }
  set leaves [netlist_leaf_cells $modules $top]

  # Scan flops and plain flops below the top, partitions expanded
  set scan_flops 0
  set plain_flops 0
  foreach {cell count} $leaves {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell]} {
      fail "no model for cell $cell"
    }
    if {[string match SDF* $cell]} {
      incr scan_flops $count
    } elseif {[string match DFF* $cell]} {
      incr plain_flops $count
    }
  }
  if {$scan_flops == 0} {
    fail "$top has no scan flops"
  }
  set missing [write_flavour_models $leaves $folder/cell_flavours.v]
  if {[llength $missing] > 0} {
    fail "the kit has no model for [join $missing {, }]"
  }

  # Instance with every functional input held low and both resets
  # released once the power-up sequence has run
  set chains 0
  set has_divided_clock 0
  set connections {}
  foreach port [netlist_ports [lindex $files 0] $top] {
    lassign $port direction name width
    switch -- $name {
      clk - rst_n - scan_en {
        lappend connections ".$name\($name\)"
      }
      s_axil_aresetn {
        lappend connections ".$name\(axi_rst_n\)"
      }
      s_axil_aclk {
        lappend connections ".$name\(divided_clk\)"
        set has_divided_clock 1
      }
      scan_in - scan_out {
        lappend connections ".$name\($name\)"
        if {$chains != 0 && $chains != $width} {
          fail "scan_in and scan_out of $top differ in width"
        }
        set chains $width
      }
      default {
        if {$direction eq "input"} {
          lappend connections ".$name\($width'b0\)"
        }
      }
    }
  }
  if {$chains == 0} {
    fail "$top has no scan_in or scan_out port"
  }
  if {[llength $divided] > 0 && !$has_divided_clock} {
    fail "$top has no s_axil_aclk output for chains $divided"
  }
  set divided_mask [string repeat 0 $chains]
  foreach chain $divided {
    if {$chain < 0 || $chain >= $chains} {
      fail "divided chain $chain is out of range"
    }
    set divided_mask [string replace $divided_mask end-$chain end-$chain 1]
  }

  set channel [open $folder/scan_dut.svh w]
  puts $channel "  $top dut ([join $connections {, }]);"
  close $channel

  set channel [open $folder/scan_setup.svh w]
  puts $channel "  localparam int CHAINS = $chains;"
  puts $channel "  localparam logic \[CHAINS-1:0\] DIVIDED = $chains'b$divided_mask;"
  puts $channel "  localparam int CYCLES = $cycles;"
  puts $channel "  localparam string PATTERN_FILE = \"[absolute $folder/pattern.mem]\";"
  puts $channel "  localparam string SAMPLE_FILE = \"[absolute $folder/samples.txt]\";"
  close $channel

  # Walking one and walking zero at a different phase on each chain, then
  # random bits, so that chains crossed with each other are told apart
  expr {srand(1)}
  set lines {}
  for {set cycle 0} {$cycle < $cycles} {incr cycle} {
    set line ""
    for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
      if {$cycle < $walking_bits / 2} {
        append line [expr {($cycle % 16) == ($chain % 16)}]
      } elseif {$cycle < $walking_bits} {
        append line [expr {($cycle % 16) != ($chain % 16)}]
      } else {
        append line [expr {int(rand() * 2)}]
      }
    }
    lappend lines $line
  }
  set channel [open $folder/pattern.mem w]
  puts $channel [join $lines \n]
  close $channel

  set channel [open $folder/expected.txt w]
  puts $channel "top $top"
  puts $channel "chains $chains"
  puts $channel "divided {$divided}"
  puts $channel "scan_flops $scan_flops"
  puts $channel "plain_flops $plain_flops"
  close $channel

  set channel [open $folder/files.f w]
  foreach file [concat [kit_model_files] [list $folder/cell_flavours.v] $files] {
    puts $channel [absolute $file]
  }
  puts $channel [absolute [file join [file dirname [info script]] scan_shift_tb.sv]]
  puts $channel "+incdir+[absolute $folder]"
  close $channel

  puts "scan shift: $top has $chains chains and $scan_flops scan flops ($plain_flops flops off the chains)"
}

proc judge {folder} {
  global cycles walking_bits key_bits longest_measurable

  set expected [read_file $folder/expected.txt]
  foreach {key value} $expected {
    set $key $value
  }

  # Pattern bits of each chain as a string, first bit shifted first
  set lines [split [string trim [read_file $folder/pattern.mem]] \n]
  if {[llength $lines] != $cycles} {
    fail "pattern has [llength $lines] lines, not $cycles"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set column [expr {$chains - 1 - $chain}]
    set bits ""
    foreach line $lines {
      append bits [string index $line $column]
    }
    set pattern($chain) $bits
  }

  foreach line [split [string trim [read_file $folder/samples.txt]] \n] {
    if {![regexp {^(\d+) (\d+) ?([01xzXZ]*)$} $line -> chain shifts bits]} {
      fail "cannot parse the line '[string range $line 0 40]' of samples.txt"
    }
    set sampled($chain) [string tolower $bits]
    set shifted($chain) $shifts
  }

  set failures 0
  set total 0
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![info exists sampled($chain)]} {
      fail "chain $chain is missing from samples.txt"
    }
    set bits $sampled($chain)
    if {$shifted($chain) < $cycles} {
      puts "chain $chain: shifted on only $shifted($chain) of $cycles clock edges"
      incr failures
      continue
    }

    # Find the key, a stretch of random input bits, in the output, either
    # way up. The chain's length is where it appears.
    set key [string range $pattern($chain) $walking_bits [expr {$walking_bits + $key_bits - 1}]]
    set found [string first $key $bits $walking_bits]
    set inverted 0
    set inverted_found [string first [invert $key] $bits $walking_bits]
    if {$found < 0 || ($inverted_found >= 0 && $inverted_found < $found)} {
      set found $inverted_found
      set inverted 1
    }
    if {$found < 0} {
      set cause "no trace of its own input within $longest_measurable flops"
      if {[string first x $bits] >= 0 && [string map {x ""} $bits] eq ""} {
        set cause "reads back unknown values only"
      }
      for {set other 0} {$other < $chains} {incr other} {
        set other_key [string range $pattern($other) $walking_bits [expr {$walking_bits + $key_bits - 1}]]
        set position [string first $other_key $bits]
        if {$position < 0} {
          set position [string first [invert $other_key] $bits]
        }
        if {$other != $chain && $position >= 0} {
          set cause "returns the input of chain $other after [expr {$position - $walking_bits}] cycles"
        }
      }
      puts "chain $chain: broken, $cause"
      incr failures
      continue
    }
    set length [expr {$found - $walking_bits}]

    # Every bit from the first one through must come back
    set reference [string range $pattern($chain) 0 [expr {$cycles - $length - 1}]]
    if {$inverted} {
      set reference [invert $reference]
    }
    set returned [string range $bits $length end]
    set wrong 0
    set first_wrong -1
    for {set index 0} {$index < [string length $reference]} {incr index} {
      if {[string index $reference $index] ne [string index $returned $index]} {
        incr wrong
        if {$first_wrong < 0} {
          set first_wrong $index
        }
      }
    }
    set polarity [expr {$inverted ? "inverted" : "true"}]
    if {$wrong > 0} {
      puts "chain $chain: $length flops, but $wrong of [string length $reference] bits differ, first at bit $first_wrong"
      incr failures
    } elseif {$length == 0} {
      puts "chain $chain: no flops, scan_in reaches scan_out directly"
      incr failures
    } elseif {$inverted != ($length % 2)} {
      puts "chain $chain: $length flops, but the pattern comes back $polarity, against the parity of its flops"
      incr failures
    } else {
      puts "chain $chain: $length flops, $polarity"
    }
    incr total $length
    set longest [expr {max($longest, $length)}]
  }

  if {$failures == 0 && $total != $scan_flops} {
    puts "the chains hold $total flops, but the netlist has $scan_flops scan flops"
    incr failures
  }
  puts "FIGURE scan_longest_chain $longest"
  if {$failures > 0} {
    puts "FAIL scan_shift $top: $failures of $chains chains or counts wrong"
    exit 1
  }
  puts "PASS scan_shift $top: $chains chains, $total flops"
}

set command [lindex $argv 0]
if {$command eq "prepare" && [llength $argv] >= 5} {
  if {[catch {prepare {*}[lrange $argv 1 3] [lrange $argv 4 end]} message]} {
    fail $message
  }
} elseif {$command eq "judge" && [llength $argv] == 2} {
  judge [lindex $argv 1]
} else {
  fail "usage: scan_shift.tcl prepare FOLDER TOP DIVIDED_CHAINS FILE... | judge FOLDER"
}
