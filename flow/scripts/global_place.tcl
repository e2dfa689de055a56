source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/pdn.odb
set without_design_limits 1
source $::env(FLOW_SCRIPTS)/open.tcl

check_macros

# the partition feeds are held at their pins while the other cells are placed
set feeds {}
if {[env_list PARTITION_FEED_PINS] ne ""} {
  set feeds [partition_feeds]
  puts "partition feed buffers: [llength $feeds]"
}
foreach inst $feeds {
  $inst setPlacementStatus FIRM
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach inst $feeds {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_wns -max
report_tns -max

save_stage global_place
