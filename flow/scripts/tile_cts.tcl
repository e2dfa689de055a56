source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/place.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set block [ord::get_db_block]

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -tree_buf $::env(CTS_TREE_BUFFER) -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets

# fanout of the tree's own buffers
# With repeaters every 200 um, the tree builder drove up to 32 leaf buffers from the root buffer of a
# compact gated branch, against the kit's fanout limit of 8. Such a buffer is copied until each copy
# drives at most eight of its loads, grouped by position, all from the same input net, so the branch
# keeps its number of levels.
proc split_clock_buffer {inst} {
  global block
  set output [$inst findITerm X]
  set net [$output getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] x y
      lappend loads [list $x $y $load]
    }
  }
  set count [expr {([llength $loads] + 7) / 8}]
  set loads [lsort -integer -index 0 $loads]
  set input_net [[$inst findITerm A] getNet]
  for {set part 1} {$part < $count} {incr part} {
    set group [lrange $loads [expr {$part * 8}] [expr {$part * 8 + 7}]]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$part]
    set copy_net [odb::dbNet_create $block [$net getName]_$part]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y load
      $load disconnect
      $load connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  puts "[$inst getName]: [llength $loads] loads shared among $count copies"
}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {[llength [[$output getNet] getITerms]] - 1 > 8} {
    split_clock_buffer $inst
  }
}

# shift clock of the lane side
# The tree builder balances the lane clock mux's test input against the core registers through a
# chain of delay buffers, which clocks the lane side 1.2 ns late in shift. The input moves to the
# output of the core tree's root buffer, ahead of the chain, and the chain is removed.
set test_input [[$block findInst u_lane_clock_mux.u_cell] findITerm A1]
set net [$test_input getNet]
while {[llength [$net getBTerms]] == 0} {
  set root_net $net
  set driver [$net getFirstOutput]
  set net [[[$driver getInst] findITerm A] getNet]
}
set net [$test_input getNet]
$test_input disconnect
$test_input connect $root_net
set removed 0
while {$net ne $root_net && [llength [$net getITerms]] == 1} {
  set buffer [[$net getFirstOutput] getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set net $input
  incr removed
}
puts "lane clock mux test input on [$root_net getName], $removed delay buffers removed"

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
global_connect

# port budgets and clocks follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branches
# The tree builder balances each clock gate's input against the ungated registers, partly through
# delay buffers, but counts the gate and its branch short, so the correlators' gated registers ended
# later than the partition's port skew allows after the latest ungated register. A gate whose latest
# register is later than the latest ungated one moves to the net ahead of the clock buffer that drives
# it, one buffer at a time, and a buffer left without loads is removed.
proc clock_sinks {net} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master]} {
      lappend sinks {*}[clock_sinks [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } elseif {$master ne "sg13g2_slgcp_1" && [get_property $load lib_pin_name] eq "CLK"} {
      lappend sinks $load
    }
  }
  return $sinks
}
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
set ungated_latest [latest_arrival [clock_sinks [get_nets CORE_CLK]]]
foreach gate [get_cells * -filter "ref_name == sg13g2_slgcp_1"] {
  set gated [clock_sinks [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
  set before [latest_arrival $gated]
  set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]]
  set skipped 0
  while {[latest_arrival $gated] > $ungated_latest} {
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    # The buffer's input net takes the gate, and keeps the kit's fanout limit of 8: in signoff-28
    # three gates skipped onto one branch gave its buffer nine loads.
    set loads 0
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads + 1 - ([llength [$net getITerms]] == 2) > 8} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    incr skipped
    estimate_parasitics -placement
  }
  if {$skipped > 0} {
    puts [format "%s: %d clock buffers skipped, latest register %.3f to %.3f ns (latest ungated %.3f ns)" \
      [get_full_name $gate] $skipped $before [latest_arrival $gated] $ungated_latest]
  }
}

# The buffers and nets removed above leave this session's timing graph stale: on the layout of
# signoff-28 repair_design then stopped on signal 11 in dbNetwork::net. The rest of the stage runs in
# a session of its own on the database read anew (flow/scripts/tile_cts_repair.tcl), which writes
# cts.odb.
write_db $::env(OUT)/cts_skip.odb
exec $::env(OPENROAD) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/tile_cts_repair.tcl >@ stdout 2>@ stderr
