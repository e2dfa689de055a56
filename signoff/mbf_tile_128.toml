# The partition at the 128 MHz grade: the same layout as at 115.2 MHz, timed at 7.8125 ns, with the
# bench run at that period for power (Design plan, Clocking). The design description is the
# partition's with each clock's period set to the grade's, written by scripts/grade_design.py
# (make grade-designs).
include = ["signoff/mbf_tile_128.limits.toml", "signoff/mbf_tile.common.toml", "$feed"]

design = "build/grade128/mbf_tile.json"

[vars]
# Sign-off's ir check feeds each supply net only where the level above can: the top at its
# TopMetal2 straps' ends, the partition where the top's TopMetal1 stripes cross its Metal5 straps
# (Design plan, Power grid). -D feed=FILE measures another feed.
feed = "signoff/mbf_tile.sources.toml"
# the grade's clock period in ns, which the SDC reads (Design plan, Clocking)
period = "7.8125"

# Core-clock inputs: the partition keeps the 4.88 ns inside that it has at 115.2 MHz, so that one
# layout serves both grades, and the top's share is what the 7.5125 ns after uncertainty leave, 2.63
# ns (the SDC's period - 0.3 - 4.88).
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 2.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fire_*"
modes = ["func"]
input_ns = [0.1, 2.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "align_*"
modes = ["func"]
input_ns = [0.1, 2.6]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# the scan ports carry no functional data, and take the core budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 2.6]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# power over the bench's sustained workload at the typical corner, at 128 MHz (Design plan, Power):
# 115.2 MHz's 18.5 mW scaled by the clock, 18.5 x 128 / 115.2
[[goal]]
figure = "power_mw"
max = 20.5
