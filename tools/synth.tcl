# Synthesis of one level with gatesyn
# gatesyn tools/synth.tcl LEVEL OUT_DIR WORK_DIR RTL_FILES... [-- PARTITION_LIBS...]

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set work_dir [lindex $argv 2]
set words [lrange $argv 3 end]
set split [lsearch -exact $words --]
if {$split < 0} {
    set sources $words
    set partition_libs {}
} else {
    set sources [lrange $words 0 [expr {$split - 1}]]
    set partition_libs [lrange $words [expr {$split + 1}] end]
}
file mkdir $out_dir $work_dir

set_thread_count 4

# Libraries
# Slow corner only. RVT comes first and sets the units (ps, fF). LVT is offered for the
# paths that RVT cannot close, and SLVT is left to timing repair in layout. A speed grade
# may offer SLVT here too (SYNTH_VTS), for its critical cones.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set thresholds [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : {RVT LVT}}]
foreach vt $thresholds {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}
foreach lib $partition_libs {
    read_liberty $lib
}

# Cells kept out
# DFFHQx4, DFFLQx4 and the flops with an asynchronous set or clear have no scan twin, and the
# platform bars the x1p and xp sizes. Scan flops come from layout, never from mapping.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFASRHQN*}

# Registers as written
# Sign-off compares the netlist with the RTL register by register, so constant and equal
# registers stay and every register keeps the polarity of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# Design
read_rtl -top $level {*}$sources
if {$level eq "gsch_top"} {
    read_rtl -blackbox gsch_slice -blackbox gsch_engine
}
set constraints [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/$level.func.sdc"}]
read_sdc -read_dir /opt/signoff $constraints

# Port budgets count from the registers' mean clock arrival once the tree is built. A zero
# network latency times them so here as well, where the estimated tree would otherwise be
# charged to every output.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, including any that is always enabled. They are found by
# the instance name in the clock gate wrapper, since a filter on the cell type also reads
# registers that have no cell yet.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $work_dir/stages -removed $work_dir/removed.txt

# Results
report_results > $work_dir/results.txt
report_estimate > $work_dir/estimate.txt
report_checks -path_count 20 > $work_dir/paths.txt
report_cell_usage -flat > $out_dir/counts.txt
write_netlist $out_dir/$level.v
