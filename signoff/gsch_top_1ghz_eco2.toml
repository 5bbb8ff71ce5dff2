include = ["signoff/gsch_top_1ghz.limits.toml", "signoff/gsch_top_1ghz.common.toml"]
name = "gsch_top_1ghz-eco2"

# The grade's top, unchanged, on the ECO 2 partitions.
# Its DEF is the shipping one byte for byte, which sign-off does not take as
# a [frozen] start, so check-eco2-top-defs holds it to release 1.4's record.
[vars]
stage = "eco2"
partition_run = "-eco2"

[files]
synth = "build/1ghz/gsch_top/synth/gsch_top.v"
def = "build/1ghz/gsch_top-eco2/final/gsch_top.def"
gds = "build/1ghz/gsch_top-eco2/final/gsch_top.gds"
