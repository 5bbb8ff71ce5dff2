# gsch_top: the block as integrated, four slices and the engine as hardened partitions
kind = "block"
kit = "asap7"
cells = 20000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 2.222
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

# Outline at RTL freeze: the partitions at their utilization, 10 um channels and the south strip
[[goal]]
figure = "die_area_um2"
max = 53750
