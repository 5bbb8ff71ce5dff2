include = ["signoff/gsch_top_1ghz.limits.toml", "signoff/gsch_top_1ghz.common.toml"]

# The partitions' views come from the grade's routed layouts, or with -D stage=place from their placed abstracts.
[vars]
stage = "final"
partition_run = ""

[files]
synth = "build/1ghz/gsch_top/synth/gsch_top.v"
def = "build/1ghz/gsch_top/final/gsch_top.def"
gds = "build/1ghz/gsch_top/final/gsch_top.gds"
