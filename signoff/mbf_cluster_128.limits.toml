kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = "CORE_CLK"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "LCLK*"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "TEST_CLK"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [1.0, 3.9]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.5, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ul_*"
modes = ["func"]
output_ns = [0.0, 4.7]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [2.5, 30]
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

[[goal]]
figure = "bench_max_lane_latency_cycles"
max = 10.0

[[goal]]
figure = "die_area_um2"
max = 4300000
