kind = "block"
kit = "asap7"

# twice the specification's estimate of 25,000 for the top's own logic
cells = 50000

[limits]
# the top's share of the 3% rail budget, each partition holds the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "demap_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]

[[timing.port]]
name = "decoder_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.339]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "feedback_*"
modes = ["func"]
input_ns = [0.0, 0.271]
output_ns = [0.0, 0.271]

# 4 LLRs per combine slice per cycle, over a window that includes block boundaries
[[goal]]
figure = "llrs_per_slice_cycle"
value = "bench_llrs_per_cycle / bench_combine_slices"
min = 3.96

[[goal]]
figure = "bench_llr_latency_cycles"
max = 10

# an R beat at the top's pins to its line written into the farthest lane's prefetch buffer
[[goal]]
figure = "bench_read_latency_cycles"
max = 6

# outline at RTL freeze: 2:1, from the partitions at 62% utilization and channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 191800
