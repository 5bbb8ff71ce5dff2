include = ["signoff/gsch_top.limits.toml", "signoff/gsch_top.common.toml"]
name = "gsch_top-eco1"

# ECO 1 on the released routed top of the base revision
[vars]
stage = "final"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top-eco1/final/gsch_top.def"
gds = "build/gsch_top-eco1/final/gsch_top.gds"

# The ECO adds delay cells ahead of AXI4-Lite capture registers and moves
# nothing else.
[frozen]
start = "build/gsch_top/final/gsch_top.def"
keep = ["ports", "logic", "pins", "pin_order", "placement", "clock_tree", "outline"]
reason = "ECO 1 adds hold buffers on the AXI4-Lite input paths of the released top"
