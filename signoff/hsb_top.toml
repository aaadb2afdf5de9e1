include = "signoff/hsb_top.limits.toml"
design = "design.json"

[files]
synth = "build/hsb_top/synth.v"
def = "build/hsb_top/final.def"
gds = "build/hsb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsb_top_shift.sdc"]

# budgets of the ports that the specification leaves to the project; the scan chains carry no data in the
# functional mode and are timed in shift mode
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
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "hsb_lane"
lef = "build/hsb_lane/hsb_lane.lef"
gds = "build/hsb_lane/final.gds"
lib = { slow = "build/hsb_lane/hsb_lane_slow.lib", typical = "build/hsb_lane/hsb_lane_typical.lib", fast = "build/hsb_lane/hsb_lane_fast.lib" }

[[macro]]
name = "hsb_page_manager"
lef = "build/hsb_page_manager/hsb_page_manager.lef"
gds = "build/hsb_page_manager/final.gds"
lib = { slow = "build/hsb_page_manager/hsb_page_manager_slow.lib", typical = "build/hsb_page_manager/hsb_page_manager_typical.lib", fast = "build/hsb_page_manager/hsb_page_manager_fast.lib" }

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

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chains are stitched after placement; the rtl has the scan ports with scan_out tied low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken only by its two-stage synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "the bus reset feeds its two-stage synchronizer on hclk, and the bridge's address-phase and handshake registers take the pin as a synchronous clear, which is sound because hresetn is released on a rising edge of hclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in shift mode the synchronizer stages are scan cells loaded from their chain, and the tester holds both resets inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req_q*", "u_registers.ack_q*", "u_registers.pm_stage_q[29]*", "u_registers.irq_q*"]
reason = "the register access request and acknowledge toggles, the core's ready level and the interrupt level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.commit_q*", "u_ahb_bridge.core_write_q*", "u_ahb_bridge.core_addr_q*", "u_ahb_bridge.core_wdata_q*", "u_registers.rdata_q*"]
reason = "held while the request is high; the core takes them behind the synchronized request and the bridge takes the read data behind the synchronized acknowledge"
