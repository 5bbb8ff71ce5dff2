include = "signoff/gsch_top.limits.toml"
design = "signoff/designs/gsch_top.json"

# The partitions' views come from their routed layouts, or with -D stage=place from their placed abstracts.
[vars]
stage = "route"

[files]
synth = "build/gsch_top/synth/gsch_top.v"
def = "build/gsch_top/route/gsch_top.def"
gds = "build/gsch_top/route/gsch_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsch_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsch_top.shift.sdc"]

# Port budgets that the limits leave open
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The functional ports keep their budgets while shifting.
[[timing.port]]
name = ["arr_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["gnt_*"]
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
load_ff = 20.0

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Hardened partitions
[[macro]]
name = "gsch_slice"
lef = "build/gsch_slice/$stage/gsch_slice.lef"
gds = "build/gsch_slice/$stage/gsch_slice.gds"
lib = { slow = "build/gsch_slice/$stage/gsch_slice.ss.lib", typical = "build/gsch_slice/$stage/gsch_slice.tt.lib", fast = "build/gsch_slice/$stage/gsch_slice.ff.lib" }

[[macro]]
name = "gsch_engine"
lef = "build/gsch_engine/$stage/gsch_engine.lef"
gds = "build/gsch_engine/$stage/gsch_engine.gds"
lib = { slow = "build/gsch_engine/$stage/gsch_engine.ss.lib", typical = "build/gsch_engine/$stage/gsch_engine.tt.lib", fast = "build/gsch_engine/$stage/gsch_engine.ff.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# s_axil_aresetn has a maximum delay to the divider's synchronizer, so every register that it
# reaches counts as a crossing.
[[crossing]]
scheme = "synchroniser"
from = ["s_axil_aresetn"]
to = ["u_axi_reset_sync.sync_stage1*"]
reason = "the divider's reset takes s_axil_aresetn through a two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["s_axil_aresetn"]
to = ["axi_reset_stage_q*"]
reason = "the AXI reset pipeline samples s_axil_aresetn on clk_axi as a synchronous input, within its port budget at s_axil_aclk"
