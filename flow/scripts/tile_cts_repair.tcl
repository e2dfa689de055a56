# The clock tree stage after the gated branches' buffers are skipped (flow/scripts/tile_cts.tcl), in a
# session of its own on the database that the first part wrote
source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/cts_skip.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

report_clock_skew -digits 3
report_clock_latency -scenes slow -digits 3

# The test inputs stay free, so that the shift paths get hold repair too, with CORE_CLK standing in
# for the test clock through the lane clock mux.
unset_case_analysis [get_ports [env_list REPAIR_FREE_INPUTS]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations -max_buffer_percent 20

# core reset into the lane side
# The core reset runs from the north pins to the lane side's reset synchronizer at the south edge,
# bounded by 4.0 ns with the mean clock arrival included, and repair_timing leaves its recovery check
# alone. The gates ahead of the synchronizer take the next drive strength, and their reset input is
# taken from the first buffer after the pin rather than from the end of the reset's buffer tree.
set port_net [[$block findBTerm rst_core_n] getNet]
set first_net $port_net
foreach load [$port_net getITerms] {
  set master [[$load getInst] getMaster]
  if {[$load isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
    set first_net [[[$load getInst] findITerm X] getNet]
  }
}
set cone {}
foreach stage {stage1 stage2} {
  set pin [[$block findInst "u_write_reset_sync.${stage}\$_DFF_PN0_"] findITerm RESET_B]
  set driver [[[$pin getNet] getFirstOutput] getInst]
  lappend cone $driver
  foreach input [$driver getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set source [[$input getNet] getFirstOutput]
    if {$source ne "NULL" && ![[[$source getInst] getMaster] isSequential]} {
      lappend cone [$source getInst]
    }
  }
}

# each synchronizer stage gets a driver of its own, which halves the load and the slew at its
# reset pin, since the kit has no stronger cell of that kind
set stage1_pin [[$block findInst "u_write_reset_sync.stage1\$_DFF_PN0_"] findITerm RESET_B]
set stage2_pin [[$block findInst "u_write_reset_sync.stage2\$_DFF_PN0_"] findITerm RESET_B]
set shared [$stage1_pin getNet]
if {[$stage2_pin getNet] eq $shared} {
  set driver [[$shared getFirstOutput] getInst]
  set copy [odb::dbInst_create $block [$driver getMaster] write_reset_stage2_driver]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    }
  }
  set net [odb::dbNet_create $block write_reset_stage2_n]
  foreach output [$driver getITerms] {
    if {[$output isOutputSignal]} {
      [$copy findITerm [[$output getMTerm] getName]] connect $net
    }
  }
  $stage2_pin disconnect
  $stage2_pin connect $net
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  puts "[$copy getName] copies [$driver getName] for the second stage"
}
foreach inst [lsort -unique $cone] {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    set walk $net
    while {$walk ne $port_net && $walk ne $first_net} {
      set source [$walk getFirstOutput]
      if {$source eq "NULL" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} break
      set walk [[[$source getInst] findITerm A] getNet]
    }
    if {($walk eq $port_net || $walk eq $first_net) && $net ne $first_net} {
      $input disconnect
      $input connect $first_net
      puts "[$inst getName]/[[$input getMTerm] getName] moved from [$net getName] to [$first_net getName]"
    }
  }
  set name [[$inst getMaster] getName]
  if {[regexp {^(sg13g2_\w+)_1$} $name -> kind] && [[ord::get_db] findMaster ${kind}_2] ne "NULL"} {
    $inst swapMaster [[ord::get_db] findMaster ${kind}_2]
    puts "[$inst getName] $name to ${kind}_2"
  }
}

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

# clock trunk spacing
clock_trunk_rule {CORE_CLK LCLK}

save_stage cts
