include = ["signoff/gsch_top_1ghz.limits.toml", "signoff/gsch_top_1ghz.common.toml"]
name = "gsch_top_1ghz-eco2"

# The grade's top, unchanged, on the ECO 2 partitions
[vars]
stage = "eco2"
partition_run = "-eco2"

[files]
synth = "build/1ghz/gsch_top/synth/gsch_top.v"
def = "build/1ghz/gsch_top-eco2/final/gsch_top.def"
gds = "build/1ghz/gsch_top-eco2/final/gsch_top.gds"

[frozen]
start = "build/1ghz/gsch_top/final/gsch_top.def"
keep = ["ports", "logic", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "the top's own layout ships as it is, and only the partitions inside its GDS change"
