kind = "block"
kit = "asap7"

# twice the specification's estimate of 60,000
cells = 120000

[limits]
# the lane's share of the 3% rail budget, the top holds the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 2.5
fakeram7_256x34 = 1.5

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

# 4 LLRs per combine slice per cycle, over a window that includes block boundaries
[[goal]]
figure = "llrs_per_slice_cycle"
value = "bench_llrs_per_cycle / bench_combine_slices"
min = 3.96

# outline at RTL freeze: the core sized for 62% utilization, with its edge margin
[[goal]]
figure = "die_area_um2"
max = 28250
