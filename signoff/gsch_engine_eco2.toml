include = ["signoff/gsch_engine.limits.toml", "signoff/gsch_engine.common.toml"]
name = "gsch_engine-eco2"

# ECO 2 on the released routed engine
[vars]
stage = "eco2"

[frozen]
start = "build/gsch_engine/final/gsch_engine.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "ECO 2 redraws only the M4 part of the grid vias over the memories' M4 supply pins, so M4 is the one layer that may change"
