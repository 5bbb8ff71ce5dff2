# Port slacks under the hand-off SDCs against the project's constraints

# A case folder holds the figures of port_slack.tcl for one revision, level
# and mode, a file for each session.
set report [lindex $argv 0]
set cases [lrange $argv 1 end]
set tolerance 1.0
set failures {}

proc fail {text} {
  global failures
  lappend failures "FAIL $text"
}

# {all {CHECK,CORNER value} ports {NAME {direction D CHECK,CORNER value}} sdc PATH}
proc read_figures {file} {
  if {![file readable $file]} {
    error "[file tail $file] is missing, so its session failed"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "[file tail $file] is cut short"
  }
  set figures [dict create all {} ports {} sdc ""]
  set number {^(none|-?[0-9]+(\.[0-9]+)?)$}
  foreach line [lrange $lines 0 end-1] {
    if {[regexp {^session } $line] || [regexp {^database } $line]} {
      continue
    }
    if {[regexp {^sdc (\S+)$} $line -> path]} {
      dict set figures sdc $path
    } elseif {[regexp {^all (setup|hold) (ss|tt|ff) (\S+)$} $line -> check corner value] && [regexp $number $value]} {
      dict set figures all $check,$corner $value
    } elseif {[regexp {^port (\S+) (input|output) (setup|hold) (ss|tt|ff) (\S+)$} $line -> port direction check corner value]
              && [regexp $number $value]} {
      dict set figures ports $port direction $direction
      dict set figures ports $port $check,$corner $value
    } else {
      error "[file tail $file]: unparsed line '$line'"
    }
  }
  if {[dict size [dict get $figures ports]] == 0} {
    error "[file tail $file] holds no port"
  }
  return $figures
}

proc figure {figures name key} {
  if {$name eq "(all paths)"} {
    set table [dict get $figures all]
  } else {
    set table [dict get $figures ports $name]
  }
  if {![dict exists $table $key]} {
    return ""
  }
  dict get $table $key
}

proc difference {a b} {
  if {$a eq "none" || $b eq "none"} {
    return [expr {$a eq $b ? "" : "one side"}]
  }
  format %.4f [expr {$a - $b}]
}

# Lines that would make the SDC depend on the sign-off command's helper
proc helper_lines {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] "\n"]
  close $channel
  set found {}
  set number 0
  foreach line $lines {
    incr number
    foreach pattern {sdc\.tcl at_mean_arrival mean_clock_arrival {(^|;|\[)\s*source\M}} {
      if {[regexp $pattern $line]} {
        lappend found "line $number: [string range [string trim $line] 0 79]"
        break
      }
    }
  }
  return $found
}

# Pairs of a case: the hand-off SDC of a corner and the project's
# constraints, each read with that corner alone
set pairs {ss setup tt setup tt hold ff hold}
set corners {ss tt ff}

set summary {}
set rows {}
set compared 0
foreach case $cases {
  set label [file tail [file dirname $case]]/[file tail $case]
  set loaded 1
  foreach corner $corners {
    foreach kind {handoff project} {
      if {[catch {read_figures $case/$kind.$corner.txt} result]} {
        fail "$label: $result"
        set loaded 0
      } else {
        set figures($kind.$corner) $result
      }
    }
  }
  if {!$loaded} {
    lappend summary [format "%-22s %-6s %s" $label - "not compared, figures missing"]
    continue
  }

  # Each corner's own hand-off file, without the helper
  foreach corner $corners {
    set sdc [dict get $figures(handoff.$corner) sdc]
    if {![string match *.$corner.sdc $sdc]} {
      fail "$label: the session at [string toupper $corner] read $sdc, not a file of that corner"
    }
    if {![file readable $sdc]} {
      fail "$label: the hand-off SDC $sdc is not readable"
      continue
    }
    foreach line [helper_lines $sdc] {
      fail "$label: $sdc uses the helper, $line"
    }
  }

  set names [lsort -dictionary [dict keys [dict get $figures(handoff.ss) ports]]]
  foreach session [array names figures] {
    set other [lsort -dictionary [dict keys [dict get $figures($session) ports]]]
    if {$other ne $names} {
      fail "$label: $session times other ports than handoff.ss"
    }
  }
  foreach {corner check} $pairs {
    set key $check,$corner
    set timed 0
    set worst_handoff ""
    set worst_project ""
    set largest 0.0
    set largest_at -
    set result PASS
    foreach name [concat {{(all paths)}} $names] {
      set written [figure $figures(handoff.$corner) $name $key]
      set project [figure $figures(project.$corner) $name $key]
      if {$written eq "" || $project eq ""} {
        fail "$label $corner $check $name: a figure is missing"
        set result FAIL
        continue
      }
      incr compared
      set delta [difference $written $project]
      lappend rows [format "%-22s %-6s %-5s %-40s %11s %11s %11s" $label $corner $check $name $written $project $delta]
      if {$delta eq "one side"} {
        fail "$label $corner $check $name: hand-off $written, project $project"
        set result FAIL
        continue
      }
      if {$written eq "none"} {
        continue
      }
      if {$name ne "(all paths)"} {
        incr timed
        foreach {variable value} [list worst_handoff $written worst_project $project] {
          if {[set $variable] eq "" || $value < [set $variable]} {
            set $variable $value
          }
        }
      }
      if {abs($delta) > $largest} {
        set largest [expr {abs($delta)}]
        set largest_at $name
      }
      if {abs($delta) > $tolerance} {
        fail "$label $corner $check $name: hand-off $written ps, project $project ps, difference $delta ps"
        set result FAIL
      }
    }
    if {$timed == 0} {
      fail "$label $corner $check: no port has a timed path"
      set result FAIL
    }
    lappend summary [format "%-22s %-6s %-5s %5d %5d %11s %11s %8.4f %-22s %s" $label $corner $check \
      [llength $names] $timed $worst_handoff $worst_project $largest $largest_at $result]
  }
}

set heading [format "%-22s %-6s %-5s %5s %5s %11s %11s %8s %-22s %s" case corner check ports timed \
  worst_sdc worst_proj max_diff at result]
set verdict [expr {[llength $failures] == 0 \
  ? "PASS check-handoff-sdc: $compared figure pairs of [llength $cases] cases within $tolerance ps" \
  : "FAIL check-handoff-sdc: [llength $failures] failures in [llength $cases] cases"}]

set text [list \
  "Hand-off SDCs against the project's constraints, slack in ps, tolerance $tolerance ps" \
  "" \
  "Each case is a revision, level and mode. At SS, TT and FF the hand-off SDC of that corner (sdc) and the" \
  "project's constraints (proj) are each read in a session with that corner alone, as sign-off reads them." \
  "Setup is compared at SS and TT, hold at TT and FF." \
  "" \
  "Summary" \
  $heading \
  {*}$summary \
  "" \
  "Every port ((all paths) is the worst path of the whole level)" \
  [format "%-22s %-6s %-5s %-40s %11s %11s %11s" case corner check port sdc proj difference] \
  {*}$rows \
  "" \
  {*}$failures \
  $verdict]

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $text "\n"]
close $channel

puts "Summary (full table in $report)"
puts $heading
puts [join $summary "\n"]
foreach line $failures {
  puts $line
}
puts $verdict
exit [expr {[llength $failures] == 0 ? 0 : 1}]
