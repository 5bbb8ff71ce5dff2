# Picture of a stage, drawn from its DEF
set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
if {$level eq "gsch_top"} {
  foreach partition {gsch_slice gsch_engine} {
    read_lef $::env(FLOW_BUILD)/$partition/[expr {[info exists ::env(FLOW_PARTITION_STAGE)] ? $::env(FLOW_PARTITION_STAGE) : "place"}]/$partition.lef
  }
}
read_def $::env(FLOW_RESULTS)/$stage/$level.def

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_RESULTS)/$stage/$level.png
