source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/global_place.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl

set db [ord::get_db]

# one group of spare cells: cell and count
set file [open $::env(PROJECT_ROOT)/flow/spare_group.txt]
set group_cells [read $file]
close $file
set tie_loads 8

proc registers {} {
  set found {}
  foreach inst [std_cells] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# the register nearest the mean position of a set of registers
proc anchor {insts} {
  if {[llength $insts] == 0} {
    error "no registers to place a spare group by"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [flop_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $insts]}]
  set mean_y [expr {$sum_y / [llength $insts]}]
  set best ""
  foreach inst $insts {
    lassign [flop_center $inst] x y
    set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [flop_center $best]
}

# clock and reset of the spare registers
# A spare register takes the reset net of the nearest core-clock register whose reset comes, through
# buffers, from the root that most core-clock registers share, so that it joins the reset's buffer tree
# where it stands and repair keeps that tree within the fanout limit.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffered_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set clock_net [[$block findBTerm CORE_CLK] getNet]
set reset_count [dict create]
set reset_registers {}
foreach inst [registers] {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [clock_root $inst] ne "CORE_CLK"} {
    continue
  }
  set driver [net_driver [$reset getNet]]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [[buffered_root [$reset getNet]] getName]
  dict incr reset_count $root
  lappend reset_registers [list $inst $root]
}
set reset_root ""
set most 0
dict for {name count} $reset_count {
  if {$count > $most} {
    set reset_root $name
    set most $count
  }
}
if {$reset_root eq ""} {
  error "no core reset found for the spare registers"
}
puts "spare registers: clock [$clock_net getName], reset from $reset_root ($most core registers)"

proc nearest_reset_net {x y} {
  global reset_registers reset_root
  set best ""
  foreach item $reset_registers {
    lassign $item inst root
    if {$root ne $reset_root} {
      continue
    }
    lassign [flop_center $inst] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm RESET_B] getNet]
}

# group places
set places {}
if {$::env(DESIGN_NAME) eq "mbf_cluster"} {
  # by the units whose control logic a late change would touch, two groups each
  set units {
    {u_line_control.* u_align_schedule.*}
    {u_pair_combiner.select* u_pair_combiner.partial_b* u_pair_combiner.sum_* u_pair_combiner.next_* u_pair_combiner.slot_*}
    {u_uplink.*}
    {u_downlink.*}
  }
  foreach patterns $units {
    set members {}
    foreach inst [registers] {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend members $inst
          break
        }
      }
    }
    lassign [anchor $members] x y
    lappend places [list [expr {$x - [um 40]}] $y] [list [expr {$x + [um 40]}] $y]
  }
} else {
  # two columns of four rows over the core
  set core [$block getCoreArea]
  set width [expr {([$core xMax] - [$core xMin]) / 2.0}]
  set height [expr {([$core yMax] - [$core yMin]) / 4.0}]
  for {set column 0} {$column < 2} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
      set members {}
      foreach inst [registers] {
        lassign [flop_center $inst] x y
        if {int(($x - [$core xMin]) / $width) == $column && int(($y - [$core yMin]) / $height) == $row} {
          lappend members $inst
        }
      }
      lappend places [anchor $members]
    }
  }
}

# The cells of a group stand in rows of about 20 um beside its place, and detailed placement
# legalizes them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group 0
set created 0
set fixed {}
set tie_nets {}
foreach place $places {
  lassign $place x0 y0
  set x $x0
  set y $y0
  set inputs {}
  set flops {}

  foreach {master_name count} $group_cells {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${group}_[string map {sg13g2_ ""} $master_name]_$index
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      if {$x - $x0 > [um 20]} {
        set x $x0
        set y [expr {$y + $row_height}]
      }
      incr created
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect [nearest_reset_net $x $y]
        lappend inputs [$inst findITerm D]
        lappend flops $inst
      } else {
        lappend fixed $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
  }

  # tie cells, each for at most eight inputs
  set tie_master [$db findMaster sg13g2_tielo]
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
    set index [expr {$first / $tie_loads}]
    set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo_$index]
    $tie setLocation [expr {int($x)}] [expr {int($y)}]
    $tie setPlacementStatus PLACED
    lappend fixed $tie
    set x [expr {$x + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block spare_${group}_low_$index]
    lappend tie_nets $net
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
      $iterm connect $net
    }
    incr created
  }
  incr group
}
puts "spare cells: $created in $group groups, tie cells included"

# At the top the groups would otherwise be pressed in among cells that global placement packed
# without them, which added 40% of overflow at its first global route in the central strip. Held in
# place, they take their room while global placement places the other cells again around them. The
# partition feeds stay held at their pins as in the first global placement.
if {$::env(SPARE_GLOBAL_PLACEMENT)} {
  set spare_insts {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [string match partition_feed_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend spare_insts $inst
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use [env_list DONT_USE_CELLS]
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
  foreach inst $spare_insts {
    $inst setPlacementStatus PLACED
  }
}

# supplies first, since global_connect passes over dont_touch cells
global_connect
foreach inst $fixed {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
check_supplies 0

save_stage spares
