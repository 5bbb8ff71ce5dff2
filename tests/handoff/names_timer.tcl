# Names that the base's and the grade's hand-off views define, read as one chip library would hold them

set platform $::env(NAMES_PLATFORM)
set corner $::env(NAMES_CORNER)
if {$corner ni {SS TT FF}} {
  error "names: NAMES_CORNER must be SS, TT or FF, not '$corner'"
}
set lower [string tolower $corner]
set levels $::env(NAMES_LEVELS)
set label $::env(NAMES_LABEL)
if {$label in {base kit} || ![regexp {^[A-Za-z0-9_]+$} $label]} {
  error "names: the grade's label '$label' must be a plain word other than base and kit"
}
set work $::env(NAMES_WORK)
set output $::env(NAMES_OUTPUT)
file delete -force $output $work/lef
file mkdir $work/lef [file dirname $output]
set_thread_count $::env(NAMES_THREADS)

set lines [list "names $corner"]

# Hand-off files of both grades
set grades [list base $::env(NAMES_BASE) "" $label $::env(NAMES_GRADE) $::env(NAMES_SUFFIX)]
set missing {}
foreach {grade folder suffix} $grades {
  foreach level $levels {
    foreach {kind file} [list lef $folder/$level$suffix.lef liberty $folder/$level$suffix.$lower.lib verilog $folder/$level$suffix.v] {
      lappend handoff($kind) $grade $file
      if {![file readable $file]} {
        lappend missing $file
      }
    }
  }
}
if {[llength $missing] > 0} {
  error "names: missing input [join $missing {, }]"
}
set handoff_files {}
foreach kind {lef liberty verilog} {
  foreach {grade file} $handoff($kind) {
    lappend handoff_files $file
  }
}
if {[llength [lsort -unique $handoff_files]] != [llength $handoff_files]} {
  error "names: the base's and the grade's folders name the same file"
}

# Warnings of the router while it reads the hand-off
proc note {messages} {
  global lines
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend lines "tool [string trim $line]"
    }
  }
}

proc without {items drop} {
  lmap item $items {
    if {$item in $drop} continue
    set item
  }
}

proc lef_libraries {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    lappend names [$library getName]
  }
  return $names
}

# The router names a LEF library after its file and refuses a second library
# of that name with no more than a warning. Such a file is read again through
# a link that carries the grade in its name, so that its macros still count.
proc read_lef_file {grade file} {
  global work lines lef_file
  set before [lef_libraries]
  with_output_to_variable messages { read_lef $file }
  note $messages
  set added [without [lef_libraries] $before]
  if {[llength $added] == 0} {
    set stem [file rootname [file tail $file]]
    if {![info exists lef_file($stem)]} {
      error "names: the router read no library from $file"
    }
    lappend lines "refused lef_library $stem $lef_file($stem) $file"
    set link $work/lef/$stem.$grade.lef
    file link -symbolic $link [file normalize $file]
    with_output_to_variable messages { read_lef $link }
    note $messages
    set added [without [lef_libraries] $before]
  }
  if {[llength $added] != 1} {
    error "names: $file gave [llength $added] LEF libraries"
  }
  set lef_file([lindex $added 0]) $file
  return [lindex $added 0]
}

# Kit and memories, once
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_lef $platform/lef/asap7_tech_1x_201209.lef
set kit_lefs {}
foreach vt {R L SL} {
  lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend kit_lefs $platform/lef/$master.lef
}
foreach file $kit_lefs {
  read_lef_file kit $file
}

set kit_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    lappend kit_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
foreach master $macro_masters {
  lappend kit_libs $platform/lib/NLDM/$master.lib
}
foreach file $kit_libs {
  read_liberty $file
}

# Both grades' views
foreach {grade file} $handoff(lef) {
  set lef_library($file) [read_lef_file $grade $file]
}

foreach {grade file} $handoff(liberty) {
  with_output_to_variable messages { read_liberty $file }
  note $messages
}

# A module that a later netlist defines again takes the place of the earlier
# one with a warning alone, so every netlist's module headers are read as well.
foreach {grade file} $handoff(verilog) {
  with_output_to_variable messages { read_verilog $file }
  note $messages
  set warnings($file) [regexp -all -inline -line -nocase {^.*warning.*$} $messages]
}

# File contents, read once
proc content {file} {
  global contents
  if {![info exists contents($file)]} {
    set channel [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set contents($file) [read $channel]
    close $channel
  }
  return $contents($file)
}

proc pattern {name} {
  regsub -all {[][{}()*+?.\\^$|]} $name {\\&}
}

proc normalized {text} {
  string trim [regsub -all {\s+} $text " "]
}

# Definition of a name in a file, with whitespace normalized
proc definition {kind name file} {
  set text [content $file]
  set quoted [list NAME [pattern $name]]
  switch $kind {
    lef_macro {
      if {![regexp -line -indices [string map $quoted {^\s*MACRO\s+NAME\s*$}] $text start]
          || ![regexp -line -indices -start [lindex $start 1] [string map $quoted {^\s*END\s+NAME\s*$}] $text end]} {
        error "names: no MACRO $name block in $file"
      }
    }
    liberty_cell {
      if {![regexp -indices [string map $quoted {\mcell\s*\(\s*"?NAME"?\s*\)\s*\{}] $text start]} {
        error "names: no cell ($name) group in $file"
      }
      set depth 0
      set end {}
      foreach pair [regexp -all -inline -indices -start [lindex $start 1] {[{}]} $text] {
        if {[string index $text [lindex $pair 0]] eq "\{"} {
          incr depth
        } elseif {[incr depth -1] == 0} {
          set end $pair
          break
        }
      }
      if {$end eq ""} {
        error "names: the cell ($name) group in $file never closes"
      }
    }
    verilog_module {
      if {![regexp -line -indices [string map $quoted {^\s*module\s+NAME[\s(;]}] $text start]
          || ![regexp -indices -start [lindex $start 1] {\mendmodule\M} $text end]} {
        error "names: no module $name in $file"
      }
    }
  }
  normalized [string range $text [lindex $start 0] [lindex $end 1]]
}

# What the router holds: every LEF macro with the files of the libraries that
# define it, every Liberty library and cell with its file, and every module
# that a netlist's headers define
foreach library [[ord::get_db] getLibs] {
  set file $lef_file([$library getName])
  set count($file) 0
  foreach master [$library getMasters] {
    lappend defined(lef_macro,[$master getName]) $file
    incr count($file)
  }
}

set iterator [sta::liberty_library_iterator]
while {[$iterator has_next]} {
  set library [$iterator next]
  set file [$library filename]
  lappend lines "library [$library name] $file"
  set count($file) 0
  foreach cell [$library find_liberty_cells_matching * 0 0] {
    lappend defined(liberty_cell,[get_name $cell]) $file
    incr count($file)
  }
}
$iterator finish

foreach {grade file} $handoff(verilog) {
  set count($file) 0
  foreach {match module} [regexp -all -inline -line {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} [content $file]] {
    lappend defined(verilog_module,$module) $file
    incr count($file)
  }
}

foreach kind {lef liberty verilog} {
  foreach {grade file} $handoff($kind) {
    if {![info exists count($file)]} {
      error "names: the router holds nothing from $file"
    }
    lappend lines "read $kind $grade $file names $count($file)[expr {$kind eq "lef" ? " library $lef_library($file)" : ""}]"
  }
}

# Names that a hand-off file defines, and each second definition against the first
foreach kind {lef_macro liberty_cell verilog_module} {
  set total 0
  set own 0
  foreach key [lsort [array names defined $kind,*]] {
    set name [string range $key [string length $kind,] end]
    set files $defined($key)
    incr total
    if {[llength [without $files $handoff_files]] == [llength $files]} {
      continue
    }
    incr own
    lappend lines "defined $kind $name [join $files { }]"
    if {$kind eq "verilog_module"} {
      foreach file [lrange $files 1 end] {
        if {[lsearch -regexp $warnings($file) "\\m[pattern $name]\\M"] < 0} {
          lappend lines "disagree verilog_module $name the router gave no warning on $file, which defines it again"
        }
      }
    }
    set first [lindex $files 0]
    foreach file [lrange $files 1 end] {
      set verdict [expr {[definition $kind $name $first] eq [definition $kind $name $file] ? "same" : "differ"}]
      lappend lines "$verdict $kind $name $first $file"
    }
  }
  lappend lines "count $kind $total $own"
}
lappend lines end

set channel [open $output.new w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $output.new $output
puts "names: [llength $lines] lines in $output"
