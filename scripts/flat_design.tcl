set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set platform $::env(PLATFORM_DIR)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
source build/checks/mbf_cluster_timing.tcl
source build/checks/mbf_tile_timing.tcl

# one corner a session, as sign-off reads it
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library.lib
}

# both levels' netlists, and the partition's parasitics on each copy
read_verilog $netlist(mbf_cluster)
read_verilog $netlist(mbf_tile)
link_design mbf_cluster

# With metal fill, late paths take the extraction raised for it and early paths sign-off's own, because
# the fill's true share of every net lies between the two. Min and max parasitics read by instance path
# replace each other, so they are read as two named sets and joined in a scene of their own.
if {[info exists spef_early(mbf_cluster,$corner)]} {
  read_spef -name late $spef(mbf_cluster,$corner)
  read_spef -name early $spef_early(mbf_cluster,$corner)
  foreach tile $tiles {
    read_spef -name late -path $tile $spef(mbf_tile,$corner)
    read_spef -name early -path $tile $spef_early(mbf_tile,$corner)
  }
  set_mode $mode
  define_scene $corner -mode $mode -liberty [dict get $libraries $corner] -spef_min early -spef_max late
  sta::set_cmd_scene [sta::find_scene $corner]
} else {
  read_spef $spef(mbf_cluster,$corner)
  foreach tile $tiles {
    read_spef -path $tile $spef(mbf_tile,$corner)
  }
}

# Port delays count from the clock's mean arrival once the trees are built ('signoff help timing'), as
# in each level's own sessions; without this flag the SDC sets them against an ideal clock.
set ::clock_tree_built [expr {$tree(mbf_cluster) && $tree(mbf_tile)}]
read_sdc constraints/mbf_cluster/$mode.sdc

# The partition's crossing exceptions, on each copy's pins and lane clock. Its clocks, port delays and
# port-based bounds are left to the top's constraints, which drive the partition pins. Continued lines
# are joined, and a pin list that the SDC names first (set NAME [get_pins ...]) is set as well.
proc tile_pins {tile patterns} {
  return [get_pins [lmap pattern $patterns {string cat $tile / $pattern}]]
}
proc partition_exceptions {sdc tile lane_clock} {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {![regexp {^(set_(max_delay|min_delay|false_path|multicycle_path)|set \w+ \[get_pins) } $line]
        || [string match {*get_ports*} $line]} {
      continue
    }
    set command [string map [list {[get_clocks LCLK]} "\[get_clocks $lane_clock\]"] $line]
    set command [regsub -all {\[get_pins (\{[^\}]*\}|[^\s\]]+)\]} $command "\[tile_pins $tile \\1\]"]
    eval $command
  }
}

if {![info exists without_partition_exceptions]} {
  foreach tile $tiles {
    partition_exceptions constraints/mbf_tile/$mode.sdc $tile LCLK[string index $tile end]
  }
}

# The top bounds each lane reset to the partition pin, and the partition from its pin on, which flat
# timing cannot join at the pin; flat, their 1.0 and 3.0 ns make one 4.0 ns bound from the port.
if {$mode eq "func"} {
  foreach lane {0 1 2 3} {
    set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_lane${lane}_n]
  }
}

# propagated clocks once every level has its tree
if {$tree(mbf_cluster) && $tree(mbf_tile)} {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}
puts "flat mbf_cluster, mode $mode, corner $corner, $clocks clocks"
puts "  mbf_cluster: $origin(mbf_cluster)"
puts "  mbf_tile: $origin(mbf_tile)"
