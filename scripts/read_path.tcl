# The bank read path at the slow corner on the routed top: capture or select register into sum_a,
# sum_a and sum_b into the uplink register, and what one merged cycle would leave. For each sum
# register the merged slack is the uplink endpoint's required time less the worst arrival at the
# register's D pin and the delay from its Q pin to that endpoint, as if the register were a wire.
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set out [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/reports/read_path"}]
file mkdir $out
set platform $::env(PLATFORM_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $build/flow/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $build/flow/mbf_tile/abstract/mbf_tile_slow.lib
read_db $build/flow/mbf_cluster/final.odb
read_spef $build/flow/mbf_cluster/final_slow.spef
set ::clock_tree_built 1
source constraints/mbf_cluster/func.sdc
set_propagated_clock [all_clocks]
set grade [format "%.4g MHz (%s ns)" [expr {1000.0 / $::env(PERIOD)}] $::env(PERIOD)]

# stage reports
set capture_clocks [get_pins u_pair_combiner.u_bank*.capture*/CLK]
set select_clocks [get_pins u_pair_combiner.select*/CLK]
set sum_inputs [get_pins u_pair_combiner.sum_a*/D]
report_checks -from $capture_clocks -to $sum_inputs -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/capture_to_select.rpt
report_checks -from $select_clocks -to $sum_inputs -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/select_register_to_select.rpt
report_checks -from [get_pins {u_pair_combiner.sum_a*/CLK u_pair_combiner.sum_b*/CLK}] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $out/select_to_uplink.rpt

proc last_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

# merged cycle, one row a sum register
set table [open $out/merged.tsv w]
puts $table "register\td_arrival\td_slack\tq_arrival\tq_to_end\tend_required\tend\tmerged_slack"
set worst ""
foreach cell [get_cells {u_pair_combiner.sum_a* u_pair_combiner.sum_b*}] {
  set register [get_full_name $cell]
  if {[get_pins -quiet $register/D] eq "" || [get_pins -quiet $register/Q] eq ""} {
    continue
  }
  # a path object lasts only until the next search
  set into [find_timing_paths -to [get_pins $register/D] -path_delay max]
  if {$into eq ""} {
    error "no timed path into $register"
  }
  set d_arrival [last_arrival $into]
  set d_slack [get_property $into slack]
  set from [find_timing_paths -from [get_pins $register/CLK] -path_delay max]
  if {$from eq ""} {
    error "no timed path from $register"
  }
  set end_arrival [last_arrival $from]
  set end_required [expr {$end_arrival + [get_property $from slack]}]
  set q_arrival ""
  foreach point [get_property $from points] {
    if {[get_full_name [get_property $point pin]] eq "$register/Q"} {
      set q_arrival [get_property $point arrival]
    }
  }
  if {$q_arrival eq ""} {
    error "no Q pin on the worst path from $register"
  }
  set q_to_end [expr {$end_arrival - $q_arrival}]
  set merged [expr {$end_required - $d_arrival - $q_to_end}]
  puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%.3f" $register $d_arrival $d_slack \
    $q_arrival $q_to_end $end_required [get_full_name [get_property $from endpoint]] $merged]
  if {$worst eq "" || $merged < [lindex $worst 1]} {
    set worst [list $register $merged]
  }
}
close $table
if {$worst eq ""} {
  error "no sum registers found"
}
puts [format "worst merged slack %.3f ns through %s, %s" [lindex $worst 1] [lindex $worst 0] $grade]
foreach name {capture_to_select select_register_to_select select_to_uplink} {
  set file [open $out/$name.rpt]
  regexp {(-?[0-9.]+)\s+slack} [read $file] -> slack
  close $file
  puts "$name slack $slack ns, $grade"
}
