source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list \
  -output_drc $::env(OUT)/reports/route_drc.rpt -output_guide_coverage $::env(OUT)/reports/guide_coverage.rpt \
  -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 1]
detailed_route {*}$route_options

# antennas that the routed wires show
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}

# filler only: decap cells break Metal1 spacing beside some cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# the database goes out before extraction, which drops the router's patches
save_stage route
extract_stage route
read_extracted route
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
