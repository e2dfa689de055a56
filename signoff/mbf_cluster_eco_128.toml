include = ["signoff/mbf_cluster_128.limits.toml", "signoff/mbf_cluster.common.toml", "$feed"]

# The ECO's top (mbf_cluster_eco.toml) at the 128 MHz grade: the same layout, timed at 7.8125 ns,
# with the bench run at that period for power (Design plan, Clocking). The design description is the
# ECO's with each clock's period set to the grade's, written by scripts/grade_design.py (make eco).
design = "build/eco/design_128.json"

[vars]
# Sign-off's ir check feeds each supply net only where the level above can: the top at its
# TopMetal2 straps' ends, the partition where the top's TopMetal1 stripes cross its Metal5 straps
# (Design plan, Power grid). -D feed=FILE measures another feed.
feed = "signoff/mbf_cluster.sources.toml"
tile_views = "build/flow/mbf_tile/abstract"
# the grade's clock period in ns, which the SDC reads (Design plan, Clocking)
period = "7.8125"

[files]
synth = "build/eco/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v"
odb = "build/eco/mbf_cluster/final.odb"
gds = "build/eco/mbf_cluster/final.gds"

# the kit's density rules, on the base's fill as the ECO put it back around its wires (Design plan, Fill)
[decks]
density = true

# power over the bench's sustained workload at the typical corner, at 128 MHz (Design plan, Power):
# 115.2 MHz's 83.0 mW scaled by the clock, 83.0 x 128 / 115.2
[[goal]]
figure = "power_mw"
max = 92.2

[[macro]]
name = "mbf_tile"
lef = "$tile_views/mbf_tile.lef"
gds = "build/flow/mbf_tile/final.gds"
lib = { slow = "$tile_views/mbf_tile_slow.lib", typical = "$tile_views/mbf_tile_typ.lib", fast = "$tile_views/mbf_tile_fast.lib" }
# the partition's power and its own verdict come from its run at the same grade: both grades' runs
# hold one GDS, so a search by GDS could take the 115.2 MHz run's
report = "build/signoff/mbf_tile_128/report.json"

# A metal-only change: the base's cells stay where they are, fill included, and the patch takes spare
# cells that the base already holds.
[frozen]
start = "build/flow/mbf_cluster/filled.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
