design = "signoff/designs/gsch_engine_1ghz.json"

[files]
synth = "build/1ghz/gsch_engine/synth/gsch_engine.v"
def = "build/1ghz/gsch_engine/$stage/gsch_engine.def"
gds = "build/1ghz/gsch_engine/$stage/gsch_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/gsch_engine_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsch_engine_1ghz.shift.sdc"]

# Port budgets of the partition: 65% of the period outside in functional mode, 75% in shift
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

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
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.v"]

# The slices' register files, for the top's testbench in which the engine is tested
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Reserved bits of the arrival word
[[allow]]
what = "unread_input"
names = ["arr_data[45]", "arr_data[46]", "arr_data[47]"]
reason = "bits 47 to 45 of the arrival word are reserved and ignored, as the interface specification states"
