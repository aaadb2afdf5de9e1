# floorplan
set top_layer M7

# power
# one bump of each supply on every m9 strap pair, at this pitch in both directions
set bump_pitch 43.2

# scan
# chain 24 takes the ahb bridge's registers on hclk
set scan_chains {{20 clk} {21 clk} {22 clk} {23 clk} {24 hclk}}
set async_inputs {rst_n hresetn}

# placement
# the hub and side stations cluster round the axi pins in the middle of the band, where detailed routing
# could not settle 31,000 violations at 0.60; at 0.45 they spread along the band over their lanes
set placement_density 0.45

# clock tree
# lvt buffers take about a quarter off the insertion delay of rvt ones
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 10
# the partitions' registers are clocked this much after the top's mean, and the stages after the tree move them
# up to 6 ps later (runs r5 and c13). A port that passes straight into a partition is captured on the early derate
# of its clock, which a later clock makes up for in setup, but the port's hold is then repaired at the top:
# decoder_ready into lane 3 passes no register, and at 16 ps it took two hold buffers and missed setup by 4.8 ps
# (run r8), where at 10 ps it took none and met setup with 25 ps. One buffer on a partition's clock pin adds
# about a step.
set partition_clock_offset 10.0
set partition_clock_step 20.0
# masters for the last buffer on a partition's clock pin, from faster to slower than the step's own
set partition_clock_trim {BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
# the write output register captures awready and wready 305 ps into the cycle and drives the aw and w pins,
# whose budget is 305 ps too. At run r4 it was clocked 75 ps before the mean and missed setup by 16.7 ps with
# 99 ps to spare at the pins, so the two sides balance with it some 15 ps before the mean. A buffer on one of
# its leaf nets adds about 30 ps (run r5).
# The reset synchronizer's leaves drive the partitions' reset registers, which sit 20 ps after the top's
# mean, and the leaf of lane 3 ended 23 ps before its siblings and 53 ps before its lane (run c13). A leaf at
# the top's mean in the routed design puts that hop in the middle of its skew window. One whole buffer for a
# target 30 ps past the mean here left the leaves 0 to 17 ps past the mean after routing, and the page
# manager's 3.2 ps outside the window at the fast corner (run rel1). The leaves lose about 20 ps against the
# mean from this stage to the routed design, so the target is 15 ps, and the last buffer of a leaf takes its
# master from the trim list.
set late_register_groups {
  -15.0 {u_axi_hub.gen_w_data*.w_data_q* u_axi_hub.w_addr_q* u_axi_hub.w_id_q*}
  15.0 {u_reset_sync.core_leaf_q*}
}
set late_register_step 30.0
set late_register_trim $partition_clock_trim

# global route
# the boundary registers that sit furthest before the mean at the slow corner on the routed wires, the lane
# configuration stages, the hub's east station and the west slot stations, put the hops from them into the
# partitions, and from lanes 2 and 3 into the east station, within 2.5 ps of the skew window there (run r8).
# Their early leaves are moved up to the group's target (flow/global_route.tcl), which leaves the slow corner
# room for the lanes' axi port registers, moved later in the lane (flow/hsb_lane/settings.tcl).
# Each group: offset from the mean, floor, register patterns.
set route_register_groups {
  -8.0 6.0 {u_registers.cfg_stage_q*}
  0.0 6.0 {u_axi_hub.u_east_station.*}
  -8.0 6.0 {gen_slot*.u_west_station.*}
}
set route_register_step 30.0
set route_register_trim $partition_clock_trim

# routing
# no capacity is held back for the detailed router, as in the partitions: the top's 31 tracks over a
# 10% reserve all had free tracks
set route_adjustment 0.0
# a global route that misses setup by more than this is not routed in detail; the top reached detailed
# route at -26.1 ps in run r3
set route_wns_floor_ps -450

# eco
# one pass of the routed repair ended its rounds with the write output register 5.7 ps short (run r3)
set eco_passes 2
# the tree stage's hold repair pads the decoder_ready fanout into the east stations for a clock that the
# later stages move, and left 52 ps of hold there while setup missed by 41 ps (run r7)
set eco_remove_hold_buffers 1
# the routed repair gave feedback_msg[27]'s input buffer a hold cell that drives 11 fF of wire; the path met
# setup by 26.3 ps here and missed it by 11.1 ps at sign-off, which read the wire heavier and counted the port
# budget from a register 11 ps later (run r9). Port buffers on hold cells keep 40 ps of setup where hold allows.
set eco_port_hold_cell_margin 40.0
