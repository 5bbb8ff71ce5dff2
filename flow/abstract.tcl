# Abstract of a partition: LEF and a timing model of one corner

source $::env(FLOW_SCRIPTS)/lib/setup.tcl

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
set routed [expr {$stage ne "place"}]
if {$routed} {
  set ::clock_tree_built 1
}

read_physical
read_timing
read_db $results/$stage/$level.odb

# The model would count the clock port's driving cell into every arc, so it
# is written from a copy of the constraints without set_driving_cell.
set channel [open $::env(FLOW_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set copy $results/$stage/$level.[string tolower $corner].sdc
set channel [open $copy w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $copy
source $platform/setRC.tcl

if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$stage/$level.lef
}
write_timing_model -library_name ${level}_[string tolower $corner] $results/$stage/$level.[string tolower $corner].lib
