# gsch_slice: one heap slice, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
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

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# Outline at RTL freeze: the slice's core at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 5045
