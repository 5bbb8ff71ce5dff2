# Equivalence of one level's netlist with its RTL, by eqcheck
# tclsh tools/eqcheck_run.tcl LEVEL NETLIST RUN_DIR STAGES HARDENED LIBERTY...
# eqcheck refuses links and inputs in its working folder, so RUN_DIR is a real path and the
# inputs go one folder below it.

lassign $argv level netlist run_dir stages hardened
set libraries [lrange $argv 5 end]
set project [pwd]

if {![file exists $netlist]} {
    puts stderr "eqcheck_run: no netlist $netlist"
    exit 1
}
file delete -force $run_dir
file mkdir $run_dir/in

# Reference from the RTL, without the scan outputs that layout connects
set sources [exec tclsh tools/rtl_files.tcl $level {*}$hardened]
set options [list --top $level --remove-port scan_out --findings $run_dir/in/ref.findings -o $run_dir/in/ref.v]
foreach library $libraries { lappend options --lib $library }
foreach block $hardened { lappend options --blackbox $block }
exec gatesyn ref {*}$options {*}$sources >& $run_dir/ref.log

# Netlist copy with the same outputs turned into wires
exec tclsh tools/strip_ports.tcl $netlist $run_dir/in/net.v $level scan_out
if {[file isdirectory $stages]} {
    file copy $stages $run_dir/in/stages
}

# Where the reference holds unknown values, an x of the RTL may match any value.
set channel [open $run_dir/in/ref.findings]
set kinds [lmap line [split [read $channel] \n] {lindex $line 0}]
close $channel
set golden_x free
foreach kind {x undriven full_case parallel_case} {
    if {$kind in $kinds} { set golden_x dont_care }
}

# Job
set channel [open $run_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$level'"
puts $channel "verilog_design2_top: '$level'"
puts $channel "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk'\]"
puts $channel "constants: {scan_en: 0}"

# The top's register file runs on clk_axi from the divider, a second clock to the checker. Its
# guard against new pulses on clocks then refuses the job, so it goes off there, and glitches
# and crossings are left to timing and to the crossing check of sign-off.
if {$level eq "gsch_top"} {
    puts $channel "control_rule: off"
}
if {[file isdirectory $run_dir/in/stages]} {
    puts $channel "hints: \['in/stages'\]"
}
puts $channel "threads: 4"
puts $channel "budget_wall_s: 1800"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

# Only exit 0 is a proof. 1 is a difference, and 2 and above are no answer.
cd $run_dir
set status [catch {exec eqcheck --config job.yaml >& run.log} message options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code]} { set code 5 }
}
set channel [open run.log]
set verdict [lsearch -inline [split [read $channel] \n] "*Verdict:*"]
close $channel
puts "$level: [regsub {^.*Verdict: } $verdict {}]"
if {$code != 0} {
    puts stderr "$level: eqcheck exit $code, see $run_dir/run.log"
    exit 1
}
