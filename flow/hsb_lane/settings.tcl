# floorplan
set top_layer M6

# scan
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk}}
set async_inputs {}

# placement
set placement_density 0.65

# clock tree
# lvt buffers take about a quarter off the insertion delay of rvt ones
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30
# flat timing reads hold inside a partition a few ps worse than the partition alone
set hold_margin 10

# global route
# The axi port registers face the hub's stations across the top. On the routed wires their leaves spread from 9 ps
# before to 14 ps after the lane's mean at the slow corner, and those behind the stations' clock gates end 5 to
# 10 ps further before the mean at the fast corner, so that the hops between lanes 0 and 1 and the hub's west
# station fell up to 6.7 ps outside the 30 ps skew window there (run r8). Each leaf more than the floor before
# the late end of that spread is moved up to it (flow/global_route.tcl): offset from the mean, floor, patterns.
set route_register_groups {
  14.0 6.0 {u_w_station.* u_ar_station.* r_data_q* r_valid_q* r_last_q* r_error_q* b_valid_q* b_error_q*}
}
set route_register_step 30.0
# masters for the last buffer of a moved leaf, from faster to slower
set route_register_trim {BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# routing
# no capacity is held back for the detailed router: a global route 14 tracks over a 10% reservation,
# at the sram corners, routed in detail without a violation
set route_adjustment 0.0
# a global route that misses setup by more than this is not routed in detail; routing and the eco stage
# have taken back 20 to 35 ps of a global route's miss at every lane run so far
set route_wns_floor_ps -80

# eco
# with sign-off's port budgets one pass of the routed repair left six input-port ends up to 1.3 ps short
set eco_passes 2
