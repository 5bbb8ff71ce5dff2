include = ["signoff/gsch_top.limits.toml", "signoff/gsch_top.common.toml"]
name = "gsch_top-rev2"

# The second revision reads the base's partitions, untouched.
[vars]
stage = "final"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top-rev2/final/gsch_top.def"
gds = "build/gsch_top-rev2/final/gsch_top.gds"

# Only buffering, sizing and the clock tree may change from the base's top,
# and every pin keeps its shape, place and order.
[frozen]
start = "build/gsch_top/final/gsch_top.def"
keep = ["ports", "logic", "pins", "pin_order"]
reason = "the second revision cedes the south strip and re-places and re-routes the top on the base's netlist"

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
