# gsch_engine_1ghz: length banks, sorted list and grant logic at the 1.0 GHz speed grade, hardened
kind = "block"
kit = "asap7"
cells = 64000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The memories' power at 900 MHz (4 mW a 256x128) scaled by the clock and rounded up
[power]
macro_mw.fakeram_256x128 = 4.5

# The base's outline goal: the engine keeps its place in the top's floorplan
[[goal]]
figure = "die_area_um2"
min = 17720
max = 18085
