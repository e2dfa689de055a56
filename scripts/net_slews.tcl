# Slews and loads of the top's nets, the top alone at the slow corner on its partition's abstract:
# NETLIST, SPEF and PERIOD as in the flat checks, TILE_LIB the partition's slow view. Writes
# OUT_TSV, one line a net with a driver, the worst slew first, and reports each net of NETS in full.
# A name in NETS takes its brackets escaped.
set platform $::env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design mbf_cluster
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/mbf_cluster/func.sdc
set_propagated_clock [all_clocks]

set rows {}
foreach net [get_nets *] {
  set driver ""
  set loads 0
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set driver $pin
    } elseif {$direction eq "input"} {
      incr loads
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set worst [expr {max($worst, [get_property $driver slew_max])}]
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  lappend rows [list [get_full_name $net] [get_full_name $driver] $cell $loads $worst]
}

set channel [open $::env(OUT_TSV) w]
puts $channel "net\tdriver\tcell\tloads\tslew_ns"
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row net driver cell loads slew
  puts $channel [format "%s\t%s\t%s\t%d\t%.3f" $net $driver $cell $loads $slew]
}
close $channel

foreach name [expr {[info exists ::env(NETS)] ? $::env(NETS) : {}}] {
  report_net -digits 4 $name
}
