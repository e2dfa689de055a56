source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/route.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
set block [ord::get_db_block]

# The estimates that placement and global routing repair against read the top's long nets 1.5 to 4.7
# times below their extraction, so slew, capacitance and slack are repaired once more on the
# extracted wires, and only the nets that change are routed again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/route.spef
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# connections and places before the repair
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_state $net]
  }
}

global_route -start_incremental
unset_case_analysis [get_ports [env_list REPAIR_FREE_INPUTS]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# wires of the changed nets go, so that the router connects them afresh
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_state $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "$changed nets routed again"
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_eco.rpt

set route_options [list \
  -output_drc $::env(OUT)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_options
  incr rounds
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# the database and the DEF go out before extraction, which drops the router's patches
save_stage final
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::env(RCX_RULES)
write_spef $::env(OUT)/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OUT)/final.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
