# the hand-off reads the handed-over netlists, at the typical corner as well
if {[info exists ::env(HANDOFF_CORNER)]} {
  source scripts/handoff_design.tcl
} else {
  source scripts/flat_design.tcl
}

# insertion and skew from the registers' and banks' clock pins, whatever the timing mode above
set_propagated_clock [all_clocks]
foreach level {mbf_cluster mbf_tile} {
  if {!$tree($level)} {
    puts "  $level has no clock tree yet: its clock nets are measured unbuffered"
  }
}

# Latency is the late arrival at each pin, and skew the spread of those arrivals, so that the OCV
# derates, which sign-off's timing checks carry, do not count as skew here.
proc judge {clock limit_latency limit_skew} {
  global corner
  set late {}
  set names {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_full_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    lappend late [get_property $pin arrival_max_rise]
    lappend names [get_full_name $pin]
  }
  if {[llength $late] == 0} {
    puts "FAIL $clock: no register clock pins"
    return
  }
  set lowest [tcl::mathfunc::min {*}$late]
  set highest [tcl::mathfunc::max {*}$late]
  set skew [expr {$highest - $lowest}]
  set figures [format "%-8s %5d pins, latency %.3f to %.3f ns, skew %.3f ns" $clock [llength $late] $lowest $highest $skew]
  if {$corner ne "slow"} {
    puts "     $figures"
  } elseif {$highest <= $limit_latency && $skew <= $limit_skew} {
    puts "PASS $figures (limits $limit_latency, $limit_skew)"
  } else {
    puts "FAIL $figures (limits $limit_latency, $limit_skew)"
  }
  puts "     earliest [lindex $names [lsearch -exact $late $lowest]], latest [lindex $names [lsearch -exact $late $highest]]"
}

# mean arrival at the registers on the clock's port paths, printed only
proc at_ports {clock inputs outputs} {
  set cells {}
  foreach cell [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells -trace_arcs enabled] {
    dict set cells [get_full_name $cell] 1
  }
  if {$outputs ne ""} {
    foreach cell [get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells -trace_arcs enabled] {
      dict set cells [get_full_name $cell] 1
    }
  }
  set early {}
  set late {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_full_name [get_property $pin clocks]] ne $clock || ![dict exists $cells [get_full_name [$pin instance]]]} {
      continue
    }
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] == 0} {
    puts "     $clock: no registers on the port paths"
    return
  }
  set count [llength $late]
  puts [format "     %-8s %5d port registers, mean arrival %.3f ns early, %.3f ns late, latency %.3f to %.3f ns" $clock $count \
    [expr {[tcl::mathop::+ {*}$early] / $count}] [expr {[tcl::mathop::+ {*}$late] / $count}] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# limits at the slow corner; the typical and fast corners are printed only
judge CORE_CLK 4.6 0.7
at_ports CORE_CLK {dl_*} {ul_*}
foreach lane {0 1 2 3} {
  judge LCLK$lane 2.7 0.5
  at_ports LCLK$lane lane${lane}_* {}
}
puts "session complete"
