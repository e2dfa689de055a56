source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc place_report {} {
  puts "$::env(DESIGN_NAME) after detailed placement"
  puts "clocks ideal, before the tree; slow corner with 5% derate and 0.3 ns setup uncertainty"
  puts "placed cells: [llength [std_cells]]"
  puts [format "utilization: %.1f%%" [utilization]]
  report_checks -path_delay max -scenes slow -format slack_only -digits 3
  report_tns -max -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
}

tee -file $::env(OUT)/reports/place.rpt place_report
