set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_flops {} {
  set flops {}
  foreach inst [std_cells] {
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# a register whose output feeds nothing but another register's data pin may be a synchronizer's first stage
proc synchronizer_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set load [lindex $loads 0]
  return [expr {[llength $loads] == 1 && [[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]}]
}

# serpentine in columns from west to east, down one column and up the next
proc serpentine {flops column_width} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set column [expr {int($x / [um $column_width])}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_evenly {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# the last register moves to the end when the chain would end on a synchronizer's first stage
proc end_on_clean_register {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![synchronizer_stage [lindex $chain $index]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "every register of the chain is a synchronizer stage"
}

# chain the registers from the source net and hand the last output to the sink terminal
# a latch in the chain passes data from D to Q, a register from Q to SCD
proc stitch {chain source_net sink} {
  global scan_enable
  set previous $source_net
  foreach inst $chain {
    if {[$inst findITerm SCD] eq "NULL"} {
      [$inst findITerm D] connect $previous
    } else {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
    }
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
      [$inst findITerm Q] connect $previous
    }
  }
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$old_net ne "NULL"} {
    remove_dead_net $old_net
  }
}

# the tie or buffers left driving nothing once a chain takes over a port or a partition pin
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      remove_dead_net $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc report_chains {chains} {
  set index 0
  foreach chain $chains {
    puts [format "chain %d: %d registers, first %s, last %s" $index [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
}

# the port or clock mux at the root of the tree that clocks a register, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "the clock of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
}

# a negative-level latch between two clock trees holds the data for half a shift cycle
proc lockup_latch {name clock_net near} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect $clock_net
  lassign [flop_center $near] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch
}
