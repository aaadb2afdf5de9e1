include = "signoff/hsb_page_manager.limits.toml"
design = "designs/hsb_page_manager.json"

[files]
synth = "build/hsb_page_manager/synth.v"
def = "build/hsb_page_manager/final.def"
gds = "build/hsb_page_manager/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsb_page_manager_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsb_page_manager_shift.sdc"]

# port budgets, derived in the specification, section Port budgets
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
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

# srams of the other levels, needed only by the testbench, which simulates the whole design
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# fields of the message word that the message format leaves unused (Interface document, Feedback messages)
[[allow]]
what = "unread_input"
names = ["msg_data[12]", "msg_data[13]", "msg_data[14]", "msg_data[15]", "msg_data[16]", "msg_data[17]", "msg_data[18]", "msg_data[19]", "msg_data[20]", "msg_data[21]", "msg_data[22]", "msg_data[23]", "msg_data[26]", "msg_data[27]"]
reason = "bits 27:26 and 23:12 of a feedback message carry no field and are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chains are stitched after placement; the rtl has the scan ports with scan_out tied low"

[[extra_bench]]
top = "hsb_page_manager_tb"
files = ["tests/page_manager/hsb_page_manager_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
