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
