# Parasitics of a routed level for the hand-off

source $::env(FLOW_SCRIPTS)/lib/setup.tcl
if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

read_physical
read_db $::env(PARASITICS_DATABASE)
source $platform/setRC.tcl

# The kit's extraction rules hold one model, with no corners, so every
# corner's file carries the same parasitics. The corners differ only in the
# cells' and macros' Liberty.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set files $::env(PARASITICS_FILES)
file mkdir [file dirname [lindex $files 0]]
write_spef [lindex $files 0]
foreach file [lrange $files 1 end] {
  file copy -force [lindex $files 0] $file
}
