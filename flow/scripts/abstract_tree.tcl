source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

# A trial clock tree on the placed partition, for its timing views alone: without one the views
# carry the unbuffered clock nets, several picofarads and nanoseconds, into the top.
# Liberty's fanout limit of 8 binds the tree, so leaves take at most 8 sinks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_min_period
report_clock_skew

save_stage abstract_tree
