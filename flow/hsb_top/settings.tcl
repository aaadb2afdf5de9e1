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
set placement_density 0.60

# clock tree
# lvt buffers take about a quarter off the insertion delay of rvt ones
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 30
set hold_margin 10

# routing
set route_adjustment 0.10
# a global route that misses setup by more than this is not routed in detail
set route_wns_floor_ps -68
