kind = "block"
kit = "asap7"

# twice the specification's estimate of 35,000
cells = 70000

[limits]
# the page manager's share of the 3% rail budget, the top holds the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# outline at RTL freeze: the core sized for 62% utilization, with its edge margin
[[goal]]
figure = "die_area_um2"
max = 16420
