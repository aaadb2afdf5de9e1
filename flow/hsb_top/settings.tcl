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
