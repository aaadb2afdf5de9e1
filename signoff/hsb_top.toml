include = ["signoff/hsb_top.limits.toml", "signoff/hsb_top.sources.toml"]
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

[[allow]]
what = "constant_output"
names = ["axi_arid[2]", "axi_arid[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]", "axi_awid[2]", "axi_awid[3]", "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]", "axi_awburst[0]", "axi_awburst[1]", "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wstrb[4]", "axi_wstrb[5]", "axi_wstrb[6]", "axi_wstrb[7]", "axi_wstrb[8]", "axi_wstrb[9]", "axi_wstrb[10]", "axi_wstrb[11]", "axi_wstrb[12]", "axi_wstrb[13]", "axi_wstrb[14]", "axi_wstrb[15]", "axi_wstrb[16]", "axi_wstrb[17]", "axi_wstrb[18]", "axi_wstrb[19]", "axi_wstrb[20]", "axi_wstrb[21]", "axi_wstrb[22]", "axi_wstrb[23]", "axi_wstrb[24]", "axi_wstrb[25]", "axi_wstrb[26]", "axi_wstrb[27]", "axi_wstrb[28]", "axi_wstrb[29]", "axi_wstrb[30]", "axi_wstrb[31]", "axi_wstrb[32]", "axi_wstrb[33]", "axi_wstrb[34]", "axi_wstrb[35]", "axi_wstrb[36]", "axi_wstrb[37]", "axi_wstrb[38]", "axi_wstrb[39]", "axi_wstrb[40]", "axi_wstrb[41]", "axi_wstrb[42]", "axi_wstrb[43]", "axi_wstrb[44]", "axi_wstrb[45]", "axi_wstrb[46]", "axi_wstrb[47]", "axi_wstrb[48]", "axi_wstrb[49]", "axi_wstrb[50]", "axi_wstrb[51]", "axi_wstrb[52]", "axi_wstrb[53]", "axi_wstrb[54]", "axi_wstrb[55]", "axi_wstrb[56]", "axi_wstrb[57]", "axi_wstrb[58]", "axi_wstrb[59]", "axi_wstrb[60]", "axi_wstrb[61]", "axi_wstrb[62]", "axi_wstrb[63]", "axi_wlast"]
reason = "the AXI port issues only one-line INCR bursts of 64 bytes with every byte written, for at most four lanes, so the upper ID bits, the burst length, size and type, the write strobes and WLAST are fixed by the specification"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_htrans[0]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the registers take word accesses in a 4 KiB window that the system's decoder selects with ahb_hsel, hold at most 17 bits each, and answer every transfer the same whatever its burst, size and protection, so these AHB address, type and data bits are not read"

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
scheme = "synchroniser"
from = ["u_ahb_bridge.req_q*", "u_registers.ack_q*", "u_registers.pm_stage_q[29]*", "u_registers.irq_q*"]
reason = "the register access request and acknowledge toggles, the core's ready level and the interrupt level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.commit_q*", "u_ahb_bridge.core_write_q*", "u_ahb_bridge.core_addr_q*", "u_ahb_bridge.core_wdata_q*", "u_registers.rdata_q*"]
reason = "held while the request is high; the core takes them behind the synchronized request and the bridge takes the read data behind the synchronized acknowledge"
