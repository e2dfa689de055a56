# The partition at the 115.2 MHz grade.
include = ["signoff/mbf_tile.limits.toml", "signoff/mbf_tile.common.toml", "$feed"]

design = "designs/mbf_tile.json"

[vars]
# Sign-off's ir check feeds each supply net only where the level above can: the top at its
# TopMetal2 straps' ends, the partition where the top's TopMetal1 stripes cross its Metal5 straps
# (Design plan, Power grid). -D feed=FILE measures another feed.
feed = "signoff/mbf_tile.sources.toml"
# the grade's clock period in ns, which the SDC reads (Design plan, Clocking)
period = "8.680"

# Core-clock inputs: of the 8.38 ns left by the 0.3 ns uncertainty, the top keeps 3.5 ns for
# clock-to-output, the route through a bank gap and the skew between its registers and the
# partition's, which leaves 4.88 ns inside.
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "fire_*"
modes = ["func"]
input_ns = [0.1, 3.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "align_*"
modes = ["func"]
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# the scan ports carry no functional data, and take the core budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# power over the bench's sustained workload at the typical corner: the cluster's 83.0 mW less the
# top's own 9.0 mW, shared by the four partitions
[[goal]]
figure = "power_mw"
max = 18.5
