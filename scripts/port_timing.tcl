# flat port slacks and uplink pin arrivals at PORT_CORNER, on the netlists, extractions and functional
# constraints of both levels in the hand-off folder HANDOFF_DIR; PORT_CONSTRAINTS names the grade's
# constraints (func, or func_128 at 128 MHz)
set corner $::env(PORT_CORNER)
set handoff $::env(HANDOFF_DIR)
set constraints $::env(PORT_CONSTRAINTS)
set platform $::env(PLATFORM_DIR)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} {
  error "PORT_CORNER is $corner, not slow, typ or fast"
}
foreach level {mbf_cluster mbf_tile} {
  foreach file [list $level.v ${level}_$corner.spef ${level}_$constraints.sdc] {
    if {![file isfile $handoff/$level/$file]} {
      error "$handoff/$level/$file is missing"
    }
  }
}
foreach library [dict get $libraries $corner] {
  read_liberty $platform/lib/$library.lib
}

# both levels' netlists, and the partition's parasitics on each copy
read_verilog $handoff/mbf_cluster/mbf_cluster.v
read_verilog $handoff/mbf_tile/mbf_tile.v
link_design mbf_cluster
read_spef $handoff/mbf_cluster/mbf_cluster_$corner.spef
foreach tile $tiles {
  read_spef -path $tile $handoff/mbf_tile/mbf_tile_$corner.spef
}

set sdc $handoff/mbf_cluster/mbf_cluster_$constraints.sdc
set file [open $sdc]
set text [read $file]
close $file
if {![regexp -- {-clock CORE_CLK -reference_pin \[get_pins \x7b([^\x7d]+)\x7d\]} $text -> reference]} {
  error "$sdc names no CORE_CLK reference register"
}
read_sdc $sdc

# the partition's crossing bounds on each copy's pins and lane clock, as the flat check sets them
# The timer walks the Tcl frames for a file and line when it warns, so no frame may hold an unbalanced
# bracket: the replacements are made apart from the eval.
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
    set command [string map [list {[get_clocks LCLK]} [format {[get_clocks %s]} $lane_clock]] $line]
    set command [regsub -all {\[get_pins (\{[^\}]*\}|[^\s\]]+)\]} $command [format {[tile_pins %s \1]} $tile]]
    eval $command
  }
}
foreach tile $tiles {
  partition_exceptions $handoff/mbf_tile/mbf_tile_$constraints.sdc $tile LCLK[string index $tile end]
}

# flat, the lane reset bounds of both levels joined into one from the port
foreach lane {0 1 2 3} {
  set_max_delay 4.0 -ignore_clock_latency -from [get_ports rst_lane${lane}_n]
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks CORE_CLK] period]
puts [format "flat ports, corner %s, mbf_cluster_%s.sdc and mbf_tile_%s.sdc, CORE_CLK at %g ns (%.4g MHz), reference %s" \
  $corner $constraints $constraints $period [expr {1000.0 / $period}] $reference]

proc worst {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -sort_by_slack -group_path_count 1]
  if {$paths eq ""} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%+.3f ns (%s to %s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set groups [list \
  lane [list -from [get_ports {lane*_data[*] lane*_valid lane*_frame}]] \
  downlink [list -from [get_ports {dl_data[*] dl_valid dl_strobe}]] \
  uplink [list -to [get_ports {ul_data[*] ul_valid}]] \
  scan_in [list -from [get_ports {scan_in[*]}]] \
  scan_out [list -to [get_ports {scan_out[*]}]] \
  rst_core_n [list -from [get_ports rst_core_n]] \
  rst_lane [list -from [get_ports {rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n}]]]
foreach lane {0 1 2 3} {
  lappend groups lane$lane [list -from [get_ports "lane${lane}_data[*] lane${lane}_valid lane${lane}_frame"]]
}
foreach {name selection} $groups {
  set setup [worst max {*}$selection]
  if {$setup eq "none"} {
    error "no timed setup path for the $name ports"
  }
  puts [format "%-10s setup %s" $name $setup]
  puts [format "%-10s hold  %s" $name [worst min {*}$selection]]
}

# uplink pins: earliest change and latest settled after the CORE_CLK edge at the block's pin
set early {}
set late {}
foreach port [get_ports {ul_data[*] ul_valid}] {
  foreach {side list} {min early max late} {
    set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
    if {$path eq ""} {
      error "no timed path to [get_full_name $port]"
    }
    lappend $list [expr {[$path data_arrival_time] * 1e9}]
  }
}
puts [format "uplink pins %d, earliest change %.3f ns, latest settled %.3f ns" [llength $late] \
  [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
puts "session complete"
