include = ["signoff/gsch_top.limits.toml", "signoff/gsch_top.common.toml"]

# The partitions' views come from their routed layouts, or with -D stage=place from their placed abstracts.
[vars]
stage = "final"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top/final/gsch_top.def"
gds = "build/gsch_top/final/gsch_top.gds"
