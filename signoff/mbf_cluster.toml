include = ["signoff/mbf_cluster.limits.toml", "signoff/mbf_cluster.common.toml"]

[vars]
tile_views = "build/flow/mbf_tile/abstract"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v"
odb = "build/flow/mbf_cluster/final.odb"
gds = "build/flow/mbf_cluster/final.gds"

[[macro]]
name = "mbf_tile"
lef = "$tile_views/mbf_tile.lef"
gds = "build/flow/mbf_tile/final.gds"
lib = { slow = "$tile_views/mbf_tile_slow.lib", typical = "$tile_views/mbf_tile_typ.lib", fast = "$tile_views/mbf_tile_fast.lib" }