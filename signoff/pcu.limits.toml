kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["sample_clk"]
modes = ["func", "bist"]
period_ns = 6.1094
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "bist"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["sample_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.18]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[[timing.port]]
name = ["sample_in_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.45]

[[timing.port]]
name = ["sample_out_*"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 2.75]

[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = ["bist_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_overlapping_pulses"
min = 16

[[goal]]
figure = "bench_max_latency_cycles"
max = 4160

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_overlapping_pulses_per_channel"
min = 8

[[goal]]
figure = "die_area_um2"
max = 4805000
