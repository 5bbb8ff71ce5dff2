include = ["signoff/gsch_top.limits.toml", "signoff/gsch_top.common.toml"]
name = "gsch_top-rev2-eco2"

# The ECO 1 top of the second revision, unchanged, on the ECO 2 partitions.
# Its DEF is the shipping one byte for byte, which sign-off does not take as
# a [frozen] start, so check-eco2-top-defs holds it to release 1.4's record.
[vars]
stage = "eco2"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top-rev2-eco2/final/gsch_top.def"
gds = "build/gsch_top-rev2-eco2/final/gsch_top.gds"

# The die with the south strip ceded
[[goal]]
figure = "die_width_um"
min = 285.659
max = 285.661

[[goal]]
figure = "die_height_um"
min = 168.479
max = 168.481

[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"
min = 1.69
max = 1.70
