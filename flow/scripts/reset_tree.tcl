# Reset distribution and register drive (Design plan, Where the slack comes from)
#
# Fanout repair spreads a reset of thousands of loads through chains of single-strength buffers, up
# to ten deep from the partition's rst_core_n, and the metal fill's rise on those weak stages slows
# them past the recovery checks at 128 MHz. Each reset therefore gets a buffer tree of its own,
# built like a clock tree, at placement, after the spare registers have joined it: the reset
# pins are grouped by position into leaves of at most RESET_TREE_FANOUT loads, each driven by a
# leaf buffer at the group's centre, the buffers of one level are grouped again the same way, and
# the last buffer stands at the reset's source, so that the source drives one short wire.
#
# Settings: RESET_TREE_FANOUT, the most loads of one tree buffer; RESET_TREE_BUFFERS, the leaf,
# inner and root buffer cells; RESET_BLOCK_PINS, reset inputs of hard blocks (the partitions at the
# top), whose single-strength gates ahead of them get a buffer at their output;
# REGISTER_DRIVE_SLEW, the output slew in ns above which a single-strength register takes the
# next drive strength.

proc reset_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# A buffer of the reset's present distribution: a plain buffer, placed, not fixed, not a clock
# buffer, whose output net is an internal net that nothing holds.
proc reset_tree_buffer {inst} {
  if {![reset_is_buffer $inst] || [$inst isFixed] || [$inst isDoNotTouch]} {
    return 0
  }
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {[llength [$net getBTerms]] > 0 || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  # a port buffer stays: its input net is the port's
  if {[llength [[$input getNet] getBTerms]] > 0} {
    return 0
  }
  return 1
}

# the net at which a reset pin's distribution starts: up through the distribution's buffers
proc reset_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "" || ![reset_tree_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the loads under a root, through its buffers, and the buffers passed
proc reset_loads {net loads_var buffers_var} {
  upvar $loads_var loads
  upvar $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[reset_tree_buffer $inst]} {
      lappend buffers $inst
      reset_loads [[$inst findITerm X] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
}

proc reset_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# groups of at most size items {x y payload}, by halving the longer side of their box
proc reset_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {int(round($count * ($groups / 2) / double($groups)))}]
  return [concat [reset_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [reset_groups [lrange $sorted $cut end] $size]]
}

proc reset_place {inst x y} {
  set master [$inst getMaster]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# the reset roots: nets that reach at least one RESET_B pin through buffers, with their loads
proc reset_roots {} {
  set roots [dict create]
  foreach inst [std_cells] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set root [reset_root [$pin getNet]]
    dict set roots [$root getName] $root
  }
  return [dict values $roots]
}

# one tree for one root; returns the number of buffers it has
proc reset_tree {root} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set fanout $::env(RESET_TREE_FANOUT)
  lassign $::env(RESET_TREE_BUFFERS) leaf_cell inner_cell root_cell
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  # a tie cell's net or a port's stays as it is
  if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set loads {}
  set buffers {}
  reset_loads $root loads buffers
  if {[llength $loads] <= $fanout && [llength $buffers] == 0} {
    return 0
  }
  set items {}
  foreach load $loads {
    lappend items [list {*}[reset_pin_xy $load] $load]
    $load disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set base [string map {/ _ . _ [ _ ] _} [$root getName]]
  set level 0
  set made 0
  while {[llength $items] > $fanout} {
    set next {}
    foreach group [reset_groups $items $fanout] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set cell [expr {$level == 0 ? $leaf_cell : $inner_cell}]
      set name reset_tree_${base}_${level}_$made
      set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm X] connect $net
      foreach item $group {
        [lindex $item 2] connect $net
      }
      reset_place $inst $x $y
      lappend next [list $x $y [$inst findITerm A]]
      incr made
    }
    set items $next
    incr level
  }
  # the root buffer at the source
  lassign [reset_pin_xy $driver] x y
  set name reset_tree_${base}_root
  set inst [odb::dbInst_create $block [$db findMaster $root_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $root
  [$inst findITerm X] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  reset_place $inst $x $y
  incr made
  puts [format "reset tree %s: %d loads, %d buffers replaced by %d in %d levels" [$root getName] \
    [llength $loads] [llength $buffers] $made [expr {$level + 1}]]
  return $made
}

# Single-strength gates ahead of a hard block's reset pins, up to the register or port that drives
# them, get a buffer at their output, placed at the gate, so that the top's reset bypass gate of each
# partition, an sg13g2_o21ai_1, does not drive the wire to the partition pin itself.
proc reset_block_drivers {} {
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach name [env_list RESET_BLOCK_PINS] {
      set pin [$inst findITerm $name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      set net [$pin getNet]
      while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[[$gate getMaster] isSequential]} {
          break
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master] && [string match *_1 $master]} {
          lassign [reset_pin_xy $driver] x y
          set block [ord::get_db_block]
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(RESET_TREE_BUFFERS) 1]] \
            reset_drive_$added]
          set short [odb::dbNet_create $block reset_drive_net_$added]
          $driver disconnect
          $driver connect $short
          [$buffer findITerm A] connect $short
          [$buffer findITerm X] connect $net
          reset_place $buffer $x $y
          puts "[$gate getName] ($master) drives [$inst getName]/$name through reset_drive_$added"
          incr added
        }
        # on along the gate's inputs that are not constant in the functional mode: the first input
        # whose net has a driver other than a tie cell
        set next ""
        foreach input [$gate getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
          }
          set source [[$input getNet] getFirstOutput]
          if {$source ne "NULL" && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
            if {[[[$source getInst] getMaster] isSequential]} {
              set next [$input getNet]
              break
            }
            if {$next eq ""} {
              set next [$input getNet]
            }
          }
        }
        if {$next eq ""} {
          break
        }
        set net $next
      }
    }
  }
  return $added
}

proc reset_trees {} {
  set made 0
  foreach root [reset_roots] {
    incr made [reset_tree $root]
  }
  set added 0
  if {[env_list RESET_BLOCK_PINS] ne ""} {
    set added [reset_block_drivers]
  }
  puts "reset distribution: $made tree buffers, $added drive buffers at block reset pins"
}

# Single-strength registers whose output slew exceeds REGISTER_DRIVE_SLEW take the next drive
# strength, where the kit has one that is not dont_use, such as the top's select registers, which
# drive up to 0.3 pF into the add.
proc register_drive {} {
  set db [ord::get_db]
  set swapped 0
  set dont_use [env_list DONT_USE_CELLS]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || ![regexp {^(sg13g2_\w+)_1$} $master -> kind]} {
      continue
    }
    set stronger [$db findMaster ${kind}_2]
    if {$stronger eq "NULL" || "${kind}_2" in $dont_use || [$inst isDoNotTouch]} {
      continue
    }
    set slew 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set value [get_property $pin slew_max]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
    if {$slew > $::env(REGISTER_DRIVE_SLEW)} {
      puts [format "%s: %s to %s_2, output slew %.3f ns" [$inst getName] $master $kind $slew]
      replace_cell $cell ${kind}_2
      incr swapped
    }
  }
  puts "registers to the next drive strength: $swapped"
  return $swapped
}
