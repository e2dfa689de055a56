source $::env(FLOW_SCRIPTS)/util.tcl
set round $::env(ECO_ROUND)
set from [expr {$round <= 1 ? "route" : "final"}]
set input_db $::env(OUT)/$from.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use [env_list DONT_USE_CELLS]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports [env_list REPAIR_FREE_INPUTS]]
set block [ord::get_db_block]

# misses on the extracted wires: slew and capacitance pins, setup at slow and hold at fast
# (sta::max_fanout_violation_count crashes in this OpenROAD; repair_design mends fanout in each round)
proc misses {} {
  return [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [format %.3f [sta::worst_slack -scene slow -max]] \
    hold [format %.3f [sta::worst_slack -scene fast -min]] \
    branch [llength [branch_registers]]]
}
proc state {name found} {
  set clean [expr {[dict get $found slew] == 0 && [dict get $found capacitance] == 0 &&
                   [dict get $found setup] >= 0 && [dict get $found hold] >= 0 &&
                   [dict get $found branch] == 0}]
  set channel [open $::env(OUT)/eco_$name.state w]
  puts $channel "[expr {$clean ? "clean" : "misses"}] $found"
  close $channel
  puts "$name: [expr {$clean ? "clean" : "misses"}] $found"
  return $clean
}
proc save_final {} {
  save_stage final
  write_def $::env(OUT)/final.def
  write_verilog $::env(OUT)/final.v
  extract_stage final
}

# The tree builder can hang a register on a branch net beside the leaf buffers below it, one stage
# ahead of its neighbours and at the far end of a branch that may run the height of the north strip
# (158 ps of clock slew at the typical corner against 150 ps in one build). Such registers count as a
# miss, and the first repair round gives each a leaf buffer of its own, where ECO_BRANCH_REGISTERS
# is set.
proc branch_registers {} {
  set registers {}
  if {[env_list ECO_BRANCH_REGISTERS] ne "1"} {
    return $registers
  }
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set buffers 0
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {[string match clkbuf_* [$inst getName]]} {
        incr buffers
      } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend found $iterm
      }
    }
    if {$buffers > 0} {
      lappend registers {*}$found
    }
  }
  return $registers
}

# round 0 judges the routed database, which is the final one when nothing is missed
if {$round == 0} {
  read_extracted route repair
  if {[state round0 [misses]]} {
    save_final
  }
  exit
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
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_state $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Without an estimate the resizer gives the nets that it makes or changes no wire at all (EST-0027),
# and its buffers then come out of extraction worse than before. Placement estimates stand in for
# those nets and the extraction overrides them on the rest; the estimate must follow the start of
# incremental routing (EST-0104 otherwise).
# The clock trunks keep the wires that they were routed with. Their rule is lifted while the changed
# nets are routed again, since incremental global routing in the full central strip drops it from a
# trunk net and then stops on a heap underflow (GRT-0273, GRT-0183). Detailed routing has it back.
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend ruled $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental
estimate_parasitics -placement
read_extracted $from repair

# Nets still over their slew or capacitance limit after a round have routes that the estimate
# reads short (detours round the banks and partitions), so that repair_design's buffers on them do
# not hold once routed. Each such net first gets a strong buffer at its driver, which then drives
# the route.
if {$round > 1} {
  tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -violators}
  set over [dict create]
  set far {}
  foreach line [split $limits "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -of_objects $pin]
        dict set over [get_full_name $net] $net
        if {[get_property $pin direction] eq "input"} {
          lappend far $pin
        }
      }
    }
  }
  set count 0
  dict for {name net} $over {
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [sta::sta_to_db_pin $pin]
      }
    }
    if {$driver eq "" || $driver eq "NULL"} {
      continue
    }

    # A net that has its strong driver from an earlier round and still misses at a load gets a
    # buffer beside that load, since the rest of its slew comes from the wire.
    if {[string match eco*_drive_* [[$driver getInst] getName]]} {
      foreach pin $far {
        if {[get_full_name [get_nets -of_objects $pin]] ne $name} {
          continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -buffer_name eco${round}_load_$count \
          -net_name eco${round}_load_net_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr count
        puts "round $round: buffer beside [get_full_name $pin] on $name"
      }
      continue
    }
    lassign [$driver getAvgXY] found x y
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -buffer_name eco${round}_drive_$count \
      -net_name eco${round}_drive_net_$count -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
    puts "round $round: buffer at the driver of $name"
  }
}

set count 0
foreach iterm [branch_registers] {
  set name [[$iterm getInst] getName]
  set branch [[$iterm getNet] getName]
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco${round}_clock_leaf_$count -net_name eco${round}_clock_leaf_net_$count
  [$iterm getNet] setSigType CLOCK
  puts "round $round: $name buffered from the branch $branch"
  incr count
}

repair_design -slew_margin 20 -cap_margin 20

# Hold delay cells that global routing's estimate put on paths which now miss setup become plain
# buffers, and hold repair below puts back only the delay that the extracted wires call for. They are
# not removed, since the merged net has no routed segment at the old pin (GRT-0703).
set delay_cells {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    if {[string match sg13g2_dlygate* [get_property $inst ref_name]]} {
      lappend delay_cells [get_full_name $inst]
    }
  }
}
set delay_cells [lsort -unique $delay_cells]
puts "round $round: [llength $delay_cells] hold delay cells on paths that miss setup"
foreach inst $delay_cells {
  replace_cell $inst sg13g2_buf_2
}
# no buffer removal either, for the same reason (GRT-0703 inside setup repair)
# Rebuffering can stop on a net whose incremental global route it cannot read back (RSZ-0074, seen
# on the partition at 7.8125 ns); the round then repairs by sizing, pin swaps and cloning alone.
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal} message]} {
  puts "round $round: setup repair with buffering stopped ($message), repaired again without buffering"
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_buffering
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells are legalized: the rest are locked meanwhile, so that their nets keep
# their wires. Where the new cells find no room that way, every cell may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  puts "legalization of the new cells alone failed ($message); every cell may move"
  detailed_placement
}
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
puts "round $round: $changed nets routed again, rule lifted from [expr {[llength $ruled] / 2}] clock trunks meanwhile"
global_route -end_incremental -congestion_report_file $::env(OUT)/reports/congestion_eco$round.rpt
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}

set route_options [list \
  -output_drc $::env(OUT)/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 1]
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
save_final
read_extracted final repair
state round$round [misses]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
