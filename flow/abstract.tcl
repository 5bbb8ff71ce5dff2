# Abstract of a level: LEF and a timing model of one corner

source $::env(FLOW_SCRIPTS)/lib/setup.tcl

# Sessions that run beside the layout take fewer threads than its stages.
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
set routed [expr {$stage ne "place"}]
if {$routed} {
  set ::clock_tree_built 1
}

# The hand-off reads a revision's database and writes the views into its
# own folder, with the constraint copies kept apart from them.
set database [expr {[info exists ::env(ABSTRACT_DATABASE)] ? $::env(ABSTRACT_DATABASE) : "$results/$stage/$level.odb"}]
set views [expr {[info exists ::env(ABSTRACT_VIEWS)] ? $::env(ABSTRACT_VIEWS) : "$results/$stage"}]
set work [expr {[info exists ::env(ABSTRACT_WORK)] ? $::env(ABSTRACT_WORK) : $views}]
file mkdir $views $work

read_physical
read_timing
read_db $database

# The model would count the clock port's driving cell into every arc, so it
# is written from a copy of the constraints without set_driving_cell.
set channel [open $::env(FLOW_SDC)]
set lines [split [read $channel] "\n"]
close $channel
set copy $work/$level.[string tolower $corner].sdc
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
  write_abstract_lef -bloat_occupied_layers $views/$level.lef

  # The router writes no ORIGIN and a SIZE from the database's origin to the
  # die's upper-right corner. The second revision's die starts 18.72 um
  # above that origin, so its abstract gets an ORIGIN and the die's own SIZE,
  # and no longer takes in the ceded strip. The geometry stays in the
  # database's frame, as in the GDS.
  set die [[ord::get_db_block] getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    set channel [open $views/$level.lef]
    set text [read $channel]
    close $channel
    set size [format "SIZE %s BY %s ;" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    set origin [format "ORIGIN %s %s ;" [ord::dbu_to_microns [expr {-[$die xMin]}]] [ord::dbu_to_microns [expr {-[$die yMin]}]]]
    if {[regsub {\n  SIZE [^;\n]*;} $text "\n  $origin\n  $size" text] != 1} {
      error "no SIZE in the abstract of $level"
    }
    set channel [open $views/$level.lef w]
    puts -nonewline $channel $text
    close $channel
  }
}
write_timing_model -library_name ${level}_[string tolower $corner] $views/$level.[string tolower $corner].lib
