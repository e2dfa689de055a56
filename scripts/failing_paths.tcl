# Every endpoint that misses setup in the flat design (both levels, as scripts/flat_design.tcl reads
# them), one path each, in full with fanout, capacitance and slew, for scripts/failing_paths.py to sort
# by unit and cause. CHECK_MODE, CHECK_CORNER and PERIOD as for the flat checks; PATHS_OUT is the report.
source scripts/flat_design.tcl
# PATHS_SLACK_MAX, in ns, widens the report to endpoints below that slack (default 0, the failing ones)
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0}]

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
puts "failing setup endpoints: [llength $ends]"
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack \
  -fields {input_pins fanout cap slew} -digits 4 > $::env(PATHS_OUT)
puts "setup WNS [format %.4f [worst_slack -max]] TNS [format %.4f [total_negative_slack -max]]"
puts "session complete"
