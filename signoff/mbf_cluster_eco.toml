include = ["signoff/mbf_cluster.limits.toml", "signoff/mbf_cluster.common.toml", "$feed"]

# Release 1.3's strobe-phase change, a metal-only ECO on the base's routed top (eco/, make eco). Its
# RTL, bench and model are the base's with eco/*.patch applied.
design = "build/eco/design.json"

[vars]
# Sign-off's ir check feeds each supply net only where the level above can: the top at its
# TopMetal2 straps' ends, the partition where the top's TopMetal1 stripes cross its Metal5 straps
# (Design plan, Power grid). -D feed=FILE measures another feed.
feed = "signoff/mbf_cluster.sources.toml"
tile_views = "build/flow/mbf_tile/abstract"
# the grade's clock period in ns, which the SDC reads (Design plan, Clocking)
period = "8.680"

[files]
synth = "build/eco/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v"
odb = "build/eco/mbf_cluster/final.odb"
gds = "build/eco/mbf_cluster/final.gds"

# the kit's density rules, on the base's fill as the ECO put it back around its wires (Design plan, Fill)
[decks]
density = true

[[goal]]
figure = "power_mw"
max = 83.0

[[macro]]
name = "mbf_tile"
lef = "$tile_views/mbf_tile.lef"
gds = "build/flow/mbf_tile/final.gds"
lib = { slow = "$tile_views/mbf_tile_slow.lib", typical = "$tile_views/mbf_tile_typ.lib", fast = "$tile_views/mbf_tile_fast.lib" }
# the partition's power and its own verdict come from its run at the same grade
report = "build/signoff/mbf_tile/report.json"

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
