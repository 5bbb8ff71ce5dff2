design = "signoff/designs/gsch_slice.json"

[files]
synth = "build/gsch_slice/synth/gsch_slice.v"
def = "build/gsch_slice/$stage/gsch_slice.def"
gds = "build/gsch_slice/$stage/gsch_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsch_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsch_slice.shift.sdc"]

# Port budgets of the partition: 75% of the period outside, in both modes
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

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

# The engine's banks, for the top's testbench in which the slice is tested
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

# The slice's own testbench, against a model of its 1,024 slots
[[extra_bench]]
top = "gsch_slice_tb"
files = ["tb/gsch_slice_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
