# RTL files of one level, found from its top module down
# tclsh tools/rtl_files.tcl TOP [HARDENED...]
# Every module lives in RTL_DIR/MODULE.v (rtl/ unless the environment names a
# grade's copy). A hardened module is listed but not entered.

set top [lindex $argv 0]
set hardened [lrange $argv 1 end]

set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set pending [list $top]
set files {}
while {[llength $pending]} {
    set pending [lassign $pending module]
    set path $rtl_dir/$module.v
    if {$path in $files} continue
    if {![file exists $path]} {
        puts stderr "rtl_files: no file for module $module"
        exit 1
    }
    lappend files $path
    if {$module in $hardened} continue

    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -line {^\s*(gsch_\w+)\s*(?:#|u_|\()} $text] {
        if {$name ne $module} { lappend pending $name }
    }
}
puts [join [lsort $files] " "]
