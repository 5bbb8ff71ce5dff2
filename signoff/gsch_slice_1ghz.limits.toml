# gsch_slice_1ghz: one heap slice at the 1.0 GHz speed grade, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 13000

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

# The memories' power at 900 MHz (2 mW a two-port macro) scaled by the clock and rounded up
[power]
macro_mw.fakeregfile_64x64 = 2.25
macro_mw.fakeregfile_128x64 = 2.25

# The base's outline goal: the slice keeps its place in the top's floorplan
[[goal]]
figure = "die_area_um2"
max = 5045
