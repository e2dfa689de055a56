include = ["signoff/mbf_cluster.limits.toml", "signoff/mbf_cluster.common.toml", "$feed"]
design = "design.json"

[vars]
# Sign-off's ir check feeds each supply net only where the level above can: the top at its
# TopMetal2 straps' ends, the partition where the top's TopMetal1 stripes cross its Metal5 straps
# (Design plan, Power grid). -D feed=FILE measures another feed.
feed = "signoff/mbf_cluster.sources.toml"
tile_views = "build/flow/mbf_tile/abstract"
# the grade's clock period in ns, which the SDC reads (Design plan, Clocking)
period = "8.680"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v"
odb = "build/flow/mbf_cluster/filled.odb"
gds = "build/flow/mbf_cluster/final.gds"

# the kit's density rules, on the level's own fill and the partition's (Design plan, Fill)
[decks]
density = true

# power over the bench's sustained workload at the typical corner, a quarter below release 1.1's
# 110.773 mW; each partition counts at its own run's figure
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
