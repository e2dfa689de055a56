set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set platform $::env(PLATFORM_DIR)
source build/checks/mbf_tile_timing.tcl

read_liberty $platform/lib/[dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner].lib
read_verilog $netlist(mbf_tile)
link_design mbf_tile

# with metal fill, the raised extraction on late paths and sign-off's own on early paths
proc read_parasitics {} {
  global spef spef_early corner
  if {[info exists spef_early(mbf_tile,$corner)]} {
    read_spef -max $spef(mbf_tile,$corner)
    read_spef -min $spef_early(mbf_tile,$corner)
  } else {
    read_spef $spef(mbf_tile,$corner)
  }
}
read_parasitics

# the partition alone, timed as sign-off times it
set ::clock_tree_built $tree(mbf_tile)
read_sdc constraints/mbf_tile/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC's port delays ask for clock arrivals before its loads are set, and the timer keeps the net
# models that it reduced then, so the parasitics are read a second time.
read_parasitics
puts "mbf_tile alone, mode $mode, corner $corner"
puts "  mbf_tile: $origin(mbf_tile)"

set setup [worst_slack -max]
set hold [worst_slack -min]
set figures [format "%-5s %-4s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
if {$setup >= 0 && $hold >= 0} {
  puts "PASS $figures"
} else {
  puts "FAIL $figures"
  foreach {side check} {max setup min hold} {
    set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    puts [format "     worst %s: %s, slack %.3f ns" $check [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e9}]]
  }
  report_checks -path_delay max -format end
  report_checks -path_delay min -format end
}
puts "session complete"
