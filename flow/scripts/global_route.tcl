source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/reset_tree.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
set block [ord::get_db_block]

# partition edges
# The partition's abstract carries the antenna areas of its pins, so the repair below and the checks
# after detailed routing see the gates behind its inputs and the drivers behind its outputs. A diode
# still goes beside each partition input and beside each gate that a partition output drives, since
# it is placed before any wire is routed and protects the top's wires before the repair sees them.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode "partition_antenna_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mbf_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
if {$diodes > 0} {
  puts "$diodes diodes at the partition edges"
  detailed_placement
  global_connect
  check_placement -verbose
}

# Spare outputs are open, so the router would run other nets' Metal2 over them, and an ECO may move
# no other wire (run eco-1). Metal2 stays clear over each spare's output pin, and the spares stay where
# they are, so that the clearance stays over the pins; the ECO removes it.
if {$::env(SPARE_OUTPUT_CLEARANCE)} {
  set metal2 [[ord::get_db_tech] findLayer Metal2]
  set margin [um 0.3]
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus FIRM
    if {[[$inst getMaster] isSequential] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        odb::dbObstruction_create $block $metal2 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
        incr cleared
      }
    }
  }
  puts "Metal2 kept clear over $cleared spare outputs"
}

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/reports/congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -fields {fanout capacitance slew} -digits 3
report_tns -max -digits 3

# setup repair on the routed wires, which read longer than the placement estimate
# slew and capacitance on the routed wires too, since legalization after the tree moves cells far
# The clock trunks keep their rule for detailed routing but not while the repaired nets are routed
# again, as in the repair rounds: in signoff-11 the incremental router dropped it net by net in the
# full central strip (GRT-0273) and ran for over 50 minutes on one thread. The partition, which has
# no such strip, keeps the rule throughout.
set ruled {}
if {$::env(LIFT_TRUNK_RULES)} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend ruled $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
}
global_route -start_incremental
unset_case_analysis [get_ports [env_list REPAIR_FREE_INPUTS]]
repair_design -slew_margin 20 -cap_margin 20
# registers whose routed load now exceeds the drive slew (flow/scripts/reset_tree.tcl)
register_drive

# Drivers of one long wire. Rebuffering leaves a net of one load alone, and the kit has a single size of
# some gates (sg13g2_o21ai_1), so such a gate on a path short of the margin keeps a slow wire: in
# signoff-25 the partition's storage read word mux drove 0.05 pF over 288 um of route and missed the
# storage read's bound once the fill's rise was added. Where DRIVE_BUFFER_SLEW is set, each such gate
# whose single load sees at least that slew gets a buffer at its output first. Legalization comes
# first, since insert_buffer stops on a placer that has not run in the session.
if {[env_list DRIVE_BUFFER_SLEW] ne ""} {
  detailed_placement
  set drive_buffers 0
  set driven {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(SETUP_MARGIN)] {
    foreach path_pin [[$path_end path] pins] {
      set pin [get_pins -quiet [get_full_name $path_pin]]
      if {$pin eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      set master [[$db_pin getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] || [$master isSequential]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[get_full_name $net] in $driven} {
        continue
      }
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1 || [get_property [lindex $loads 0] slew_max] < $::env(DRIVE_BUFFER_SLEW)} {
        continue
      }
      lappend driven [get_full_name $net]
      lassign [$db_pin getAvgXY] found x y
      insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name route_drive_$drive_buffers \
        -net_name route_drive_net_$drive_buffers -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr drive_buffers
    }
  }
  puts "$drive_buffers buffers at the drivers of single long wires"
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_repair.rpt
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
puts "rule lifted from [expr {[llength $ruled] / 2}] clock trunks while the repaired nets were routed again"

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

repair_antennas -iterations 5
check_placement -verbose
global_connect

# the guides that detailed routing follows, kept for reading the router's long iterations
write_guides $::env(OUT)/reports/route.guide
save_stage global_route
