# Constraints of a routed level as the timer resolves them, for the hand-off

source $::env(FLOW_SCRIPTS)/lib/setup.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

set database $::env(HANDOFF_DATABASE)
set project_sdc $::env(FLOW_SDC)
set output $::env(HANDOFF_SDC)
set work $::env(HANDOFF_WORK)
file mkdir $work [file dirname $output]

# One corner a session, as sign-off times them. The helper then counts each
# port budget from the register nearest the mean clock arrival at that
# corner alone, which is the register that sign-off's reading picks.
set corner [string toupper $::env(HANDOFF_CORNER)]
read_physical
read_timing [list $corner]
read_db $database

# Parasitics before the constraints, because the budgets are measured while
# the SDC is read
read_spef -corner [string tolower $corner] $::env(HANDOFF_PARASITICS)

# The hand-off carries sign-off's modes, in which case analysis holds
# scan_en. The layout's free scan enable must not reach this session.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $project_sdc
set_propagated_clock [all_clocks]

set written $work/[file tail $output].written
write_sdc -digits 6 $written

# Statements of an SDC file, each {text {lines}} with continued lines joined
proc read_statements {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set statements {}
  set text ""
  set group {}
  foreach line $lines {
    lappend group $line
    if {[string index $line end] eq "\\"} {
      append text [string range $line 0 end-1] " "
      continue
    }
    append text $line
    lappend statements [list [string trim $text] $group]
    set text ""
    set group {}
  }
  if {[llength $group] > 0} {
    lappend statements [list [string trim $text] $group]
  }
  return $statements
}

# Object queries stand for themselves, so that a statement can be read
# without a design: each returns {@ KIND NAMES}.
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "list @ $kind \[lindex \$args end\]"]
}
foreach {command kind} {all_clocks clocks all_inputs ports all_outputs ports all_registers cells} {
  $reader eval [list proc $command {args} "list @ $kind *"]
}

# Commands that need a written reason. Each records its words.
set explained {create_generated_clock set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_clock_groups set_clock_sense set_sense set_timing_derate}
foreach command $explained {
  $reader eval [list proc $command {args} {set ::words $args}]
}

# {name objects}, objects a list of {kind pattern}
proc parse_words {text} {
  global reader
  if {[catch {$reader eval $text} message]} {
    error "handoff_constraints: cannot read '$text': $message"
  }
  set words [$reader eval {set ::words}]
  set name ""
  set objects {}
  foreach word $words previous [concat {{}} $words] {
    if {$previous eq "-name"} {
      set name $word
    }
    if {[llength $word] == 3 && [lindex $word 0] eq "@"} {
      foreach pattern [lindex $word 2] {
        lappend objects [list [lindex $word 1] $pattern]
      }
    }
  }
  return [list $name $objects]
}

# A written object matches the project's pattern as the SDC reads it, so
# brackets in a name are literal.
proc matches {written project} {
  lassign $written written_name written_objects
  lassign $project project_name project_objects
  if {$written_name ne $project_name} {
    return 0
  }
  if {([llength $written_objects] == 0) != ([llength $project_objects] == 0)} {
    return 0
  }
  foreach object $written_objects {
    lassign $object kind name
    set found 0
    foreach pattern $project_objects {
      set glob [string map {\\ \\\\ [ \\[ ] \\]} [lindex $pattern 1]]
      if {[lindex $pattern 0] eq $kind && [string match $glob $name]} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

# Reasons in the project's SDC. An exception's reason stands right above
# it. A derate shares the comment block above its group, which ends at the
# next blank line or comment.
set reasons {}
set block {}
set after_comment 0
foreach statement [read_statements $project_sdc] {
  set text [lindex $statement 0]
  if {$text eq ""} {
    set block {}
    set after_comment 0
  } elseif {[string index $text 0] eq "#"} {
    if {!$after_comment} {
      set block {}
    }
    lappend block $text
    set after_comment 1
  } else {
    regexp {^\S+} $text command
    if {$command in $explained} {
      if {[llength $block] == 0 || (!$after_comment && $command ne "set_timing_derate")} {
        error "handoff_constraints: no reason right above '$text' in $project_sdc"
      }
      lappend reasons [list $command [parse_words $text] $block $text]
    }
    set after_comment 0
  }
}

# The written file with its reasons. The numbers are in the session's
# units, and the derates assume the on-chip variation analysis that sign-off
# sets in its own session, so both are stated after current_design. The
# writer names the session's library in set_driving_cell, whose name a
# reader's own copy of the kit need not share, so the cell is left to be
# found by name. A repeated derate is written once.
with_output_to_variable units { report_units }
if {![regexp {time 1ps\M} $units] || ![regexp {capacitance 1fF\M} $units]} {
  error "handoff_constraints: the session's units are not ps and fF:\n$units"
}
set lines {}
set used {}
set seen {}
set previous_block {}
foreach statement [read_statements $written] {
  lassign $statement text group
  set command ""
  regexp {^\S+} $text command
  if {$command eq "set_driving_cell"} {
    set group [lmap line $group { regsub { -library \S+} $line {} }]
  }
  if {$command eq "set_timing_derate"} {
    if {$text in $seen} {
      continue
    }
    lappend seen $text
  }
  if {$command ni $explained} {
    set previous_block {}
    lappend lines {*}$group
    if {$command eq "current_design"} {
      lappend lines "set_units -time 1ps -capacitance 1fF"
      lappend lines "set_operating_conditions -analysis_type on_chip_variation"
    }
    continue
  }
  set words [parse_words $text]
  set blocks {}
  foreach reason $reasons {
    lassign $reason reason_command reason_words block
    if {$reason_command eq $command && [matches $words $reason_words]} {
      if {$block ni $blocks} {
        lappend blocks $block
      }
      lappend used $reason
    }
  }
  if {[llength $blocks] == 0} {
    error "handoff_constraints: no reason in $project_sdc for the written '$text'"
  }
  if {$blocks ne $previous_block} {
    foreach block $blocks {
      lappend lines {*}$block
    }
  }
  set previous_block $blocks
  lappend lines {*}$group
}

# An exception that the writer left out would drop without a trace.
foreach reason $reasons {
  if {$reason ni $used} {
    error "handoff_constraints: '[lindex $reason 3]' of $project_sdc is missing from the written constraints"
  }
}

# Header
proc project_path {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}
set digest [lindex [exec sha256sum $database] 0]
set header [list \
  "# Generated by flow/handoff_constraints.tcl from [project_path $database] (sha256 $digest) and [project_path $project_sdc]. Edit those, not this file." \
  "# For the $corner corner alone, with the hand-off parasitics [file tail $::env(HANDOFF_PARASITICS)]. Times in ps, capacitances in fF, on-chip variation analysis. Each port budget counts from its -reference_pin, the register clock pin nearest the mean clock arrival at $corner." \
  "# The reason of each exception, generated clock, case analysis and derate stands above it, as in the project's constraints."]

set text [join [concat $header $lines] "\n"]
foreach pattern {sdc\.tcl at_mean_arrival mean_clock_arrival {(^|\n|;|\[)\s*source\M}} {
  if {[regexp $pattern $text]} {
    error "handoff_constraints: the written constraints still use the helper ($pattern)"
  }
}
set channel [open $output.new w]
puts -nonewline $channel $text
close $channel
file rename -force $output.new $output
puts "handoff_constraints: wrote $output, [llength $reasons] reasons placed"
