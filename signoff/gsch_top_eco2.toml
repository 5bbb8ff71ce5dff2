include = ["signoff/gsch_top.limits.toml", "signoff/gsch_top.common.toml"]
name = "gsch_top-eco2"

# The ECO 1 top of the base revision, unchanged, on the ECO 2 partitions.
# Its DEF is the shipping one byte for byte, which sign-off does not take as
# a [frozen] start, so check-eco2-top-defs holds it to release 1.4's record.
[vars]
stage = "eco2"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top-eco2/final/gsch_top.def"
gds = "build/gsch_top-eco2/final/gsch_top.gds"
