include = "signoff/hsb_lane.limits.toml"
design = "designs/hsb_lane.json"

[files]
synth = "build/hsb_lane/synth.v"
def = "build/hsb_lane/final.def"
gds = "build/hsb_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsb_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsb_lane_shift.sdc"]

# port budgets, derived in the specification, section Port budgets
[[timing.port]]
name = "slot_in_data"
modes = ["func"]
input_ns = [-0.04, 0.311]

[[timing.port]]
name = "slot_in_valid"
modes = ["func"]
input_ns = [0.0, 0.311]

[[timing.port]]
name = "slot_in_ready"
modes = ["func"]
output_ns = [-0.04, 0.311]

[[timing.port]]
name = "slot_out_data"
modes = ["func"]
output_ns = [0.0, 0.379]

[[timing.port]]
name = "slot_out_valid"
modes = ["func"]
output_ns = [-0.04, 0.379]

[[timing.port]]
name = "slot_out_ready"
modes = ["func"]
input_ns = [0.0, 0.379]

[[timing.port]]
name = "slot_in_data"
modes = ["shift"]
input_ns = [-0.04, 5.98]

[[timing.port]]
name = "slot_in_ready"
modes = ["shift"]
output_ns = [-0.04, 5.98]

[[timing.port]]
name = "slot_out_valid"
modes = ["shift"]
output_ns = [-0.04, 5.98]

[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_ns = [0.0, 5.98]
output_ns = [0.0, 5.98]

# the scan chains carry no data in the functional mode and are timed in shift mode
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.01]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.387]
output_ns = [0.0, 0.387]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.98]
output_ns = [0.0, 5.98]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["tb/models/fakeram7_256x34.v"]

# srams of the other levels, needed only by the testbench, which simulates the whole design
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chains are stitched after placement; the rtl has the scan ports with scan_out tied low"

[[extra_bench]]
top = "hsb_lane_tb"
files = ["tests/lane/hsb_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
