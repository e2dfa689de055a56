include = ["signoff/mbf_cluster.limits.toml", "signoff/mbf_cluster.common.toml"]

# The antenna ECO on release 1.0's routed top (eco/, make eco). Its targets, beside the limits:
#   SIGNOFF PASS, with the partition's pins carrying their antenna data;
#   every gate of the top's GDS at or under the antenna ratio of 200 under the stricter deck of the
#   own check antenna_strict, a ratio up to 220 standing only with its reason;
#   the flat checks within 10 ps of release 1.0's (CORE_CLK skew 0.544 ns, flat setup +0.045 ns,
#   flat hold +0.009 ns), and none failing.

[vars]
tile_views = "build/flow/mbf_tile/abstract"

[files]
synth = "build/flow/orfs/results/ihp-sg13g2/mbf_cluster/base/1_2_yosys.v"
odb = "build/eco/mbf_cluster/final.odb"
gds = "build/eco/mbf_cluster/final.gds"

[[macro]]
name = "mbf_tile"
lef = "build/eco/mbf_tile/mbf_tile.lef"
gds = "build/flow/mbf_tile/final.gds"
lib = { slow = "$tile_views/mbf_tile_slow.lib", typical = "$tile_views/mbf_tile_typ.lib", fast = "$tile_views/mbf_tile_fast.lib" }

# Sign-off's frozen check counts neither the diodes nor the fillers beside them as cells added or
# removed, so they cannot stand under except: eco_antenna_diode_0 and 1 take the places of
# FILLER_194_6179 and FILLER_194_6139, with eco_antenna_fill_* in the sites left over.
[frozen]
start = "build/flow/mbf_cluster/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic", "netlist"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["net7496", "net7510"]
reason = "the two data nets into u_tile3 that the antenna repair routes again, within their old gcells and layers, to reach their new diodes"
