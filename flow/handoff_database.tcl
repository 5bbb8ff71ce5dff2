# Router database of a renamed hand-off level, read back from its DEF and LEF

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
foreach lef $::env(RENAMED_LEFS) {
  read_lef $lef
}

read_def $::env(RENAMED_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $::env(RENAMED_LEVEL)} {
  error "handoff database: the DEF's design is [$block getName], not $::env(RENAMED_LEVEL)"
}
write_db $::env(RENAMED_DATABASE)
