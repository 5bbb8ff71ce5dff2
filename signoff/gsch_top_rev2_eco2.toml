include = ["signoff/gsch_top.limits.toml", "signoff/gsch_top.common.toml"]
name = "gsch_top-rev2-eco2"

# The ECO 1 top of the second revision, unchanged, on the ECO 2 partitions
[vars]
stage = "eco2"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top-rev2-eco2/final/gsch_top.def"
gds = "build/gsch_top-rev2-eco2/final/gsch_top.gds"

[frozen]
start = "build/gsch_top-rev2-eco1/final/gsch_top.def"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the top's own layout ships as it is, and only the partitions inside its GDS change"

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
