# gsch_engine: length banks, sorted list and grant logic, hardened
kind = "block"
kit = "asap7"
cells = 40000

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
macro_mw.fakeram_256x128 = 4.0

# Outline at RTL freeze: the engine's core at 46% utilization. Both revisions keep this area.
[[goal]]
figure = "die_area_um2"
min = 17720
max = 18085
