design = "signoff/designs/gsch_top_1ghz.json"

[[mode]]
name = "func"
sdc = ["constraints/gsch_top_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsch_top_1ghz.shift.sdc"]

# s_axil_aclk is generated from clk by two, as clk_axi is, and leaves with clk_axi's period.
[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["func"]
period_ns = 2.0

[[timing.clock]]
name = ["s_axil_aclk"]
modes = ["shift"]
period_ns = 20.0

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

# Hardened partitions of the grade, judged by the grade's own sign-off runs
[[macro]]
name = "gsch_slice"
lef = "build/1ghz/gsch_slice/$stage/gsch_slice.lef"
gds = "build/1ghz/gsch_slice/$stage/gsch_slice.gds"
report = "build/signoff/gsch_slice_1ghz$partition_run/report.json"
lib = { slow = "build/1ghz/gsch_slice/$stage/gsch_slice.ss.lib", typical = "build/1ghz/gsch_slice/$stage/gsch_slice.tt.lib", fast = "build/1ghz/gsch_slice/$stage/gsch_slice.ff.lib" }

[[macro]]
name = "gsch_engine"
lef = "build/1ghz/gsch_engine/$stage/gsch_engine.lef"
gds = "build/1ghz/gsch_engine/$stage/gsch_engine.gds"
report = "build/signoff/gsch_engine_1ghz$partition_run/report.json"
lib = { slow = "build/1ghz/gsch_engine/$stage/gsch_engine.ss.lib", typical = "build/1ghz/gsch_engine/$stage/gsch_engine.tt.lib", fast = "build/1ghz/gsch_engine/$stage/gsch_engine.ff.lib" }

# Memories inside the partitions
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Ports that the register file ties or leaves unread
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 4-byte aligned, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "the writable fields (CONTROL.degree and WINDOW.window) lie in the low 16 bits, so the upper data bytes and their strobes are never stored"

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
to = ["axi_reset_stage_q*", "u_axil_regs.bvalid_q*", "u_axil_regs.rvalid_q*", "u_axil_regs.address_held_q*", "u_axil_regs.data_held_q*", "u_axil_regs.read_held_q*"]
reason = "the AXI reset pipeline, the response valids and the held flags sample s_axil_aresetn on clk_axi as a synchronous input, within its port budget at s_axil_aclk"
