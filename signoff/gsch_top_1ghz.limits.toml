# gsch_top_1ghz: the block at the 1.0 GHz speed grade, in the base revision's die and pins
kind = "block"
kit = "asap7"
cells = 8000

# s_axil_aresetn is bounded by one clk_axi period
[timing]
max_delay_ns = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_axi"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# The neighbours' budgets in ps, as at 900 MHz
[[timing.port]]
name = ["arr_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["gnt_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
load_ff = 20.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_cycles_per_100_arrivals"
max = 200

[[goal]]
figure = "bench_max_grant_latency_cycles"
max = 28

# The base revision's die, so that the grade drops into the same place on the chip
[[goal]]
figure = "die_width_um"
min = 285.659
max = 285.661

[[goal]]
figure = "die_height_um"
min = 187.199
max = 187.201
