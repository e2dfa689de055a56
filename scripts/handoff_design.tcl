set corner $::env(HANDOFF_CORNER)
set mode func
set top_layout $::env(HANDOFF_TOP)
set tile_layout $::env(HANDOFF_TILE)
set platform $::env(PLATFORM_DIR)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# libraries and extraction of the corner
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library.lib
}
set extraction [dict get {slow final_slow.spef typ final.spef fast final_fast.spef} $corner]

# the handed-over netlists and parasitics, the partition's on each copy
read_verilog $top_layout/final.v
read_verilog $tile_layout/final.v
link_design mbf_cluster
read_spef $top_layout/$extraction
foreach tile $tiles {
  read_spef -path $tile $tile_layout/$extraction
}

set ::clock_tree_built 1
read_sdc constraints/mbf_cluster/func.sdc
set_propagated_clock [all_clocks]
foreach level {mbf_cluster mbf_tile} {
  set tree($level) 1
}
puts "flat mbf_cluster, mode $mode, corner $corner, propagated clocks"
puts "  final netlists and $extraction of $top_layout and $tile_layout"
