include = ["signoff/gsch_top.limits.toml", "signoff/gsch_top.common.toml"]
name = "gsch_top-rev2-eco1"

# ECO 1 on the released routed top of the second revision, which reads the
# base's partitions untouched
[vars]
stage = "final"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top-rev2-eco1/final/gsch_top.def"
gds = "build/gsch_top-rev2-eco1/final/gsch_top.gds"

# The ECO adds delay cells ahead of AXI4-Lite capture registers and moves
# nothing else.
[frozen]
start = "build/gsch_top-rev2/final/gsch_top.def"
keep = ["ports", "logic", "pins", "pin_order", "placement", "clock_tree", "outline"]
reason = "ECO 1 adds hold buffers on the AXI4-Lite input paths of the second revision's released top"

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
