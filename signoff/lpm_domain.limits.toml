# lookup partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"
# planned size: 16,191 cells at synthesis with KEY_FIFO_DEPTH = 6, ceiling twice that
cells = 32400

[limits]
ir_drop_pct = 0.48

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "bench_issue_permille"
min = 875

[[goal]]
figure = "bench_latency_max_cycles"
max = 24

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# frozen outline of release 2.0, 822.00 x 1,651.86 um
[[goal]]
figure = "die_area_um2"
max = 1357829
