source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

# The tree builder puts banks and partitions on one macro tree, which would clock the banks with the
# partitions' pins, about 1.7 ns ahead of the top's registers. Each bank's clock pin is taken off the
# tree here and hung one buffer above its wrapper's registers once the tree stands.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend banks $inst
    [$inst findITerm A_CLK] disconnect
  }
}

# Partitions count with the insertion delay of their timing views, so the top's registers are
# balanced against the partitions' own registers rather than their clock pins.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets

# bank clock pins
# Each bank's clock pin hangs on a buffer of its own beside its wrapper's input clock gate, on the
# gate's leaf, and the advance below sets its lead over the wrapper's address and data registers. The
# gate stays where the tree put it. Up to release 1.5 the pin and the gate shared one buffer that took
# the gate's place on its leaf, which put about 0.12 ns behind the tree's balance in front of each
# wrapper's whole branch: the wrappers' registers were CORE_CLK's latest sinks, and its skew with the
# fill's rise 0.704 ns against 0.7 (run grade128-3). Where the leaf already drives 8 pins, the buffer
# hangs on the net in front of the leaf instead, to keep the fanout limit of 8.
set bank_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
foreach inst $banks {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set gate [$block findInst "${wrapper}u_input_gate.u_cell"]
  if {$gate eq "NULL"} {
    error "no input clock gate in $wrapper"
  }
  set feed [[$gate findITerm CLK] getNet]
  if {[llength [$feed getITerms]] - 1 >= 8} {
    set leaf_input [[[$feed getFirstOutput] getInst] findITerm A]
    if {$leaf_input eq "NULL"} {
      error "the leaf [$feed getName] of $wrapper drives 8 pins and is no buffer"
    }
    set feed [$leaf_input getNet]
  }
  set buffer [odb::dbInst_create $block $bank_buffer "${wrapper}bank_clock_buffer"]
  set net [odb::dbNet_create $block "${wrapper}bank_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  [$inst findITerm A_CLK] connect $net
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]/A_CLK buffered from [$feed getName]"
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect

# port budgets and clocks follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# bank clock advance
# Buffers go in front of each bank's clock pin until it leads the mean of its wrapper's address and
# data registers by at most BANK_ADVANCE, so that the banks stay within the core clock's skew budget.
# Delay cells on the bank inputs then close their hold.
set delay_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
# a delay buffer in front of a clock pin, named PREFIX_delay_NUMBER on the net PREFIX_delayed_NUMBER
proc delay_pin {pin prefix number} {
  set feed [$pin getNet]
  set buffer [odb::dbInst_create $::block $::delay_buffer "${prefix}_delay_$number"]
  set net [odb::dbNet_create $::block "${prefix}_delayed_$number"]
  $net setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
proc late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
foreach inst $banks {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set registers [get_pins -of_objects [get_cells "${wrapper}data_q* ${wrapper}address_q*"] -filter "name == CLK"]
  set clock_pin [$inst findITerm A_CLK]
  for {set count 0} {$count < 12} {incr count} {
    set advance [expr {[late_arrival $registers] - [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]}]
    if {$advance <= $::env(BANK_ADVANCE)} {
      break
    }
    delay_pin $clock_pin "${wrapper}bank_clock" $count
  }
  puts [format "%s/A_CLK leads its registers by %.3f ns after %d delay buffers" [$inst getName] $advance $count]
}

# capture flops trail their bank
# At 7.8125 ns the read leaves about 0.16 ns for the bank's clock to trail its capture flops, which
# hang on their own gated branch. Each leaf buffer of that branch whose flops the tree clocks less
# than CAPTURE_TRAIL after their bank gets delay buffers at its input, which moves its eight flops
# together.
foreach inst $banks {
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set bank_arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
  set captures [get_pins -of_objects [get_cells "${wrapper}capture*"] -filter "name == CLK"]
  set leaves [dict create]
  foreach sta_pin $captures {
    set leaf [[[sta::sta_to_db_pin $sta_pin] getNet] getFirstOutput]
    dict lappend leaves [[$leaf getInst] getName] $sta_pin
  }
  set delayed 0
  dict for {name flops} $leaves {
    set leaf_input [[$block findInst $name] findITerm A]
    if {$leaf_input eq "NULL"} {
      puts "$name drives capture flops of [$inst getName] and is no buffer: left as it is"
      continue
    }
    for {set count 0} {$count < 3} {incr count} {
      set earliest [tcl::mathfunc::min {*}[lmap pin $flops {get_property $pin arrival_max_rise}]]
      if {$earliest >= $bank_arrival + $::env(CAPTURE_TRAIL)} {
        break
      }
      delay_pin $leaf_input "${wrapper}capture_clock" [incr delayed]
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap pin $captures {get_property $pin arrival_max_rise}]]
  puts [format "%s: %d capture delay buffers on %d leaves, earliest capture flop %.3f ns after the bank" \
    [$inst getName] $delayed [dict size $leaves] [expr {$earliest - $bank_arrival}]]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect
estimate_parasitics -placement

report_clock_skew -digits 3
report_clock_latency -scenes slow -digits 3

# The test inputs stay free, so that the shift paths get hold repair too and the reset bypass gets
# its buffers.
unset_case_analysis [get_ports [env_list REPAIR_FREE_INPUTS]]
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

# clock trunk spacing
# The tree builder's own rule comes off every net, and the trunks of CORE_CLK and of each lane clock
# take double spacing, since they cross the central strip beside long signal nets.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
clock_trunk_rule {CORE_CLK LCLK0 LCLK1 LCLK2 LCLK3}

# The partition feeds' branch nets stay dont_touch through the placements and the tree's repair,
# which would take the feeds out. Global routing puts antenna diodes at the partition edges onto
# them, which a dont_touch net refuses (ODB-0373 in run signoff-30), so they are released here.
set released 0
foreach net [$block getNets] {
  if {[string match partition_feed_net_* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released
  }
}
puts "partition feed nets released: $released"

save_stage cts
