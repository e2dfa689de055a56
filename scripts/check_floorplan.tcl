# CHECK_DB names a database other than the level's placed one

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(OUT)/place.odb"}]
read_db $database
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set faults {}

proc fault {message} {
  global faults
  lappend faults $message
  puts "FAIL $message"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the loads behind any buffers that repair_design put on a net
proc far_loads {net} {
  set loads {}
  foreach iterm [net_loads $net] {
    if {[buffer [$iterm getInst]]} {
      lappend loads {*}[far_loads [[[$iterm getInst] findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the net ahead of any buffers
proc source_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [buffer [$iterm getInst]]} {
      return [source_net [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return $net
}

# utilization: standard-cell area over the rows, which leave out macros, their keep-outs and the
# areas kept for buffers
set cell_area 0.0
set cells 0
set spare_area 0.0
set spares 0
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set spare [regexp {^spare_(\d+)_} [$inst getName] -> group]
  if {[$master getType] ne "CORE" && !($spare && [$master getType] eq "CORE_ANTENNACELL")} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {$spare} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
    dict lappend spare_groups $group [$inst getMaster]
  } else {
    incr cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    set dx [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
    set dy [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area - double($dx) * $dy}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
set target $::env(CORE_UTILIZATION)
puts [format "utilization %.1f%% of the area left for cells, %d cells and %d spare cells (target %s%% +-3)" \
  $utilization $cells $spares $target]
if {abs($utilization - $target) > 3.0} {
  fault [format "utilization %.1f%% is more than 3 points from %s%%" $utilization $target]
}

# spare cells: eight groups of the planned mix, each with its tie cells
set file [open $::env(PROJECT_ROOT)/flow/spare_group.txt]
set mix [read $file]
close $file
set unit_area [expr {pow([ord::microns_to_dbu 1], 2)}]
puts [format "spares: %d cells in %d groups, %.0f um2 (%.1f%% of the cell area)" $spares [dict size $spare_groups] \
  [expr {$spare_area / $unit_area}] [expr {100.0 * $spare_area / $cell_area}]]
if {[dict size $spare_groups] != 8} {
  fault "[dict size $spare_groups] spare groups, not 8"
}
dict for {group masters} $spare_groups {
  set names [lmap master $masters {$master getName}]
  foreach {cell count} $mix {
    set found [llength [lsearch -all -exact $names $cell]]
    if {$found != $count} {
      fault "spare group $group holds $found $cell, not $count"
    }
  }
  if {[llength [lsearch -all -exact $names sg13g2_tielo]] == 0} {
    fault "spare group $group has no tie cell"
  }
}

# routing layers against the locked limits
set limits [open $::env(PROJECT_ROOT)/signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer = "(\w+)"} $text -> top_layer
regexp {top_supply_layer = "(\w+)"} $text -> top_supply_layer
puts "routing: signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $top_layer; supply pins on $top_supply_layer"
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fault "the flow routes signals up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $top_supply_layer} {
          fault "supply pin [$bterm getName] on [$layer getName], not $top_supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        fault "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# pin sides
set die [$block getDieArea]
set lane_pattern [expr {$level eq "mbf_tile" ? {^(LCLK|lane_.*|rst_lane_n)$} : {^(LCLK[0-3]|lane[0-3]_.*|rst_lane[0-3]_n)$}}]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "east or west"}]
  set wanted [expr {[regexp $lane_pattern [$bterm getName]] ? "south" : "north"}]
  if {$side ne $wanted} {
    fault "pin [$bterm getName] is on the $side edge, not the $wanted edge"
    incr misplaced
  }
}
puts "pins: [llength [$block getBTerms]] checked for their edge, $misplaced misplaced"

# partitions and banks
if {$level eq "mbf_cluster"} {
  set core [$block getCoreArea]
  set tiles {}
  foreach inst [instances_of mbf_tile] {
    regexp {([0-3])$} [[source_net [[$inst findITerm LCLK] getNet]] getName] -> index
    dict set tiles $index $inst
  }
  set previous ""
  foreach index {0 1 2 3} {
    set inst [dict get $tiles $index]
    set box [$inst getBBox]
    set lane_rows [expr {[$core yMin] + [ord::microns_to_dbu $::env(SOUTH_ROWS)]}]
    if {[$inst getOrient] ne "R0" || [$box yMin] != $lane_rows} {
      fault "partition $index is [$inst getOrient] at y [um [$box yMin]], not R0 above the lane buffer rows"
    }
    if {$previous ne "" && [um [expr {[$box xMin] - [$previous xMax]}]] > $::env(CHANNEL)} {
      fault "the channel west of partition $index is [um [expr {[$box xMin] - [$previous xMax]}]] um wide"
    }
    if {$previous ne "" && [$box xMin] < [$previous xMax]} {
      fault "partition $index is not east of partition [expr {$index - 1}]"
    }
    set previous $box
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp $lane_pattern [$net getName]]} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set x [[$bterm getBBox] xCenter]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          fault "lane pin [$bterm getName] is not under partition $index"
        }
      }
    }
  }

  set halo [ord::microns_to_dbu $::env(BANK_HALO)]
  set tile_top [[[dict get $tiles 0] getBBox] yMax]
  foreach inst [instances_of $::env(SRAM)] {
    regexp {bank\D*(\d+)} [$inst getName] -> index
    set box [$inst getBBox]
    set lower [expr {$index % 4 < 2}]
    set wanted [expr {$lower ? "MX" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
      fault "bank $index is [$inst getOrient], not $wanted with its pins towards the central strip"
    }
    if {[$box yMin] < $tile_top} {
      fault "bank $index is not north of the partitions"
    }
    set over [expr {$index < 4 ? {0 1} : {2 3}}]
    set west [[[dict get $tiles [lindex $over 0]] getBBox] xMin]
    set east [[[dict get $tiles [lindex $over 1]] getBBox] xMax]
    if {[$box xMin] < $west || [$box xMax] > $east} {
      fault "bank $index is not over partitions [join $over { and }]"
    }
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMax] > [$box xMin] - $halo + 1 && [$r xMin] < [$box xMax] + $halo - 1
          && [$r yMax] > [$box yMin] - $halo + 1 && [$r yMin] < [$box yMax] + $halo - 1} {
        fault "row [$row getName] enters the keep-out of bank $index"
        break
      }
    }
  }
}

# scan chains: from scan_in[k] through scan flops, and lockup latches, to scan_out[k]
proc far_loads_with_ports {net} {
  set ports [$net getBTerms]
  foreach iterm [net_loads $net] {
    if {[buffer [$iterm getInst]]} {
      lappend ports {*}[far_loads_with_ports [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $ports
}

proc scan_next {net} {
  foreach iterm [far_loads $net] {
    set name [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$name eq "SCD" || ($name eq "D" && [string match sg13g2_dl* [[$inst getMaster] getName]])} {
      return $inst
    }
  }
  return ""
}

proc synchronizer_stage {inst} {
  set loads {}
  foreach iterm [far_loads [[$inst findITerm Q] getNet]] {
    if {[[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  return [expr {[llength $loads] == 1 && [[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]}]
}

set flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr flops
  }
}
set chain_count [expr {$level eq "mbf_tile" ? 2 : 8}]
set chained 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {[set inst [scan_next $net]] ne ""} {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
      if {[source_net [[$inst findITerm SCE] getNet]] ne [[$block findBTerm scan_en] getNet]} {
        fault "chain $chain: [$inst getName] takes its scan enable from elsewhere"
      }
    }
    set last $inst
    set net [[$inst findITerm Q] getNet]
  }
  set end [expr {$level eq "mbf_tile" ? [$block findBTerm "scan_out\[$chain\]"] : ""}]
  if {$level eq "mbf_tile" && [lsearch -exact [far_loads_with_ports $net] $end] < 0} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$level eq "mbf_cluster"} {
    # the chain's last register may also drive partition pins in function (cfg_addr), so the
    # chain continues if any of its partition loads is the expected scan input
    set partition_pin ""
    set partition ""
    foreach iterm [far_loads $net] {
      if {[[[$iterm getInst] getMaster] getName] eq "mbf_tile" && [string match scan_in* [[$iterm getMTerm] getName]]} {
        set partition_pin [[$iterm getMTerm] getName]
        set partition [[source_net [[[$iterm getInst] findITerm LCLK] getNet]] getName]
        if {$partition_pin eq "scan_in\[[expr {$chain % 2}]\]" && $partition eq "LCLK[expr {$chain / 2}]"} {
          break
        }
      }
    }
    if {$partition_pin ne "scan_in\[[expr {$chain % 2}]\]" || $partition ne "LCLK[expr {$chain / 2}]"} {
      fault "chain $chain does not continue into partition [expr {$chain / 2}] at scan_in\[[expr {$chain % 2}]\]"
    }
  }
  if {$last ne "" && $level eq "mbf_tile" && [synchronizer_stage $last]} {
    fault "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
  lappend lengths $length
  incr chained $length
}
puts "scan: $flops scan flops, chains of [join $lengths {, }] registers"
if {$chained != $flops} {
  fault "[expr {$flops - $chained}] scan flops are on no chain"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.05 * [tcl::mathfunc::max {*}$lengths] + 2} {
  fault "chain lengths [join $lengths {, }] differ by more than 5%"
}

if {[llength $faults] > 0} {
  puts "check_floorplan: $level FAILED, [llength $faults] faults in $database"
  exit 1
}
puts "check_floorplan: $level passed"
