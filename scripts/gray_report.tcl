# The partition's bounds on the pointers ignore the launch clock latency, which this report counts,
# so they are left out.
set without_partition_exceptions 1

# the hand-off reads the handed-over netlists, at the typical corner as well
if {[info exists ::env(HANDOFF_CORNER)]} {
  source scripts/handoff_design.tcl
} else {
  source scripts/flat_design.tcl
}

# arrivals from the launch clock's source, its latency included
set_propagated_clock [all_clocks]
foreach level {mbf_cluster mbf_tile} {
  if {!$tree($level)} {
    puts "  $level has no clock tree yet: its clock nets are measured unbuffered"
  }
}

proc arrival {pin side} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $side] 0]
  return [expr {[$path_end data_arrival_time] * 1e9}]
}

# each bit within 4.0 ns of the launch edge at the source, and a bus within 1.0 ns, judged at the slow and
# fast corners
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  foreach bus {wr_gray rd_gray} {
    set early {}
    set late {}
    set by_name {}
    foreach pin [get_pins $tile/u_fifo.u_${bus}_sync.stage1*/D] {
      dict set by_name [get_full_name $pin] $pin
    }
    foreach name [lsort -dictionary [dict keys $by_name]] {
      set pin [dict get $by_name $name]
      lappend early [arrival $pin min]
      lappend late [arrival $pin max]
    }
    set name "$tile $bus"
    if {[llength $late] != 5} {
      puts "FAIL $name: [llength $late] synchronizer inputs found, not 5"
      continue
    }
    set latest [tcl::mathfunc::max {*}$late]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$early]}]
    set bits [join [lmap value $late {format %.3f $value}] " "]
    set verdict [expr {$latest <= 4.0 && $spread <= 1.0 ? "PASS" : "FAIL"}]
    if {$corner eq "typ"} {
      set verdict "    "
    }
    puts [format "%s %-16s latest bit %.3f ns, spread %.3f ns (limits 4.0, 1.0); bits 0 to 4: %s" $verdict $name $latest $spread $bits]
  }
}
puts "session complete"
