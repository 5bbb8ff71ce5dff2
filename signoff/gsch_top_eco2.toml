include = ["signoff/gsch_top.limits.toml", "signoff/gsch_top.common.toml"]
name = "gsch_top-eco2"

# The ECO 1 top of the base revision, unchanged, on the ECO 2 partitions
[vars]
stage = "eco2"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top-eco2/final/gsch_top.def"
gds = "build/gsch_top-eco2/final/gsch_top.gds"

[frozen]
start = "build/gsch_top-eco1/final/gsch_top.def"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the top's own layout ships as it is, and only the partitions inside its GDS change"
