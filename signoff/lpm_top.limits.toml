# top with the four partitions, update engine, route stores and APB
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 1.08

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# test controls at half the scan period in every mode
[[timing.port]]
name = "test_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_issue_permille"
min = 875

[[goal]]
figure = "bench_latency_max_cycles"
max = 24

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# frozen outline of release 2.0, 3,336.96 x 2,033.64 um
[[goal]]
figure = "die_area_um2"
max = 6786176

# about 1.6 times as wide as tall
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
