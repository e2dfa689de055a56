source scripts/flat_design.tcl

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
