kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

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

[[goal]]
figure = "die_area_um2"
max = 580000
