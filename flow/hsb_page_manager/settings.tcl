# floorplan
set top_layer M6

# scan
set scan_chains {{0 clk} {1 clk} {2 clk} {3 clk}}
set async_inputs {}

# placement
set placement_density 0.65
