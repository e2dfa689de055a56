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
# extracted wires, and only the nets that change are routed again. Each round is extracted afresh at
# sign-off's corners and judged; rounds go on while a limit or a slack is missed, ECO_ROUNDS at most.
read_extracted route
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports [env_list REPAIR_FREE_INPUTS]]

# misses on the extracted wires: slew and capacitance pins, setup at slow and hold at fast
# (sta::max_fanout_violation_count crashes in this OpenROAD; repair_design mends fanout in each round)
proc misses {} {
  set found [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [format %.3f [sta::worst_slack -scene slow -max]] \
    hold [format %.3f [sta::worst_slack -scene fast -min]]]
  puts "misses: $found"
  return $found
}
proc clean {found} {
  expr {[dict get $found slew] == 0 && [dict get $found capacitance] == 0 &&
        [dict get $found setup] >= 0 && [dict get $found hold] >= 0}
}

# connections and places before the repair
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}

proc eco_round {round} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_state $net]
    }
  }

  global_route -start_incremental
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
  puts "round $round: $changed nets routed again"
  global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_eco$round.rpt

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
  extract_stage final
  read_extracted final
}

set found [misses]
set round 0
while {![clean $found] && $round < $::env(ECO_ROUNDS)} {
  incr round
  eco_round $round
  set found [misses]
}
if {$round == 0} {
  # nothing to repair: the routed database is the final one
  save_stage final
  write_def $::env(OUT)/final.def
  write_verilog $::env(OUT)/final.v
  extract_stage final
  read_extracted final
}
puts "ECO rounds: $round, [expr {[clean $found] ? "clean" : "misses remain"}]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
