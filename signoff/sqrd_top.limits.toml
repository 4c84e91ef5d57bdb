kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "est_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "est_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["est_valid", "est_data*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["est_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["det_valid", "det_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["det_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[goal]]
figure = "tone_lane_cycles"
value = "bench_tone_cycles * bench_lanes"
max = 64.0

[[goal]]
figure = "bench_decompositions_per_us"
min = 183.0

[[goal]]
figure = "die_area_um2"
max = 170900.0
