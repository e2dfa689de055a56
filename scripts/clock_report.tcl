source scripts/flat_design.tcl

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

# limits at the slow corner; the fast corner is printed only
judge CORE_CLK 4.6 0.7
foreach lane {0 1 2 3} {
  judge LCLK$lane 2.7 0.5
}
puts "session complete"
