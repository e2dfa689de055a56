source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect

# port budgets and clocks follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -scenes slow -digits 3

# scan_en stays free, so that the scan paths get hold repair too
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 20

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

save_stage cts
