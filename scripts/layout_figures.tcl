# outline, pins, blocks, supply straps and cell counts of the routed database LAYOUT_DB
if {![info exists ::env(LAYOUT_DB)] || ![file isfile $::env(LAYOUT_DB)]} {
  error "LAYOUT_DB names no database"
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(LAYOUT_DB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts "design [$block getName]"
puts "outline [um [$die dx]] x [um [$die dy]] um"
puts "core ([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]]) um"

# signal pins, grouped by lane and the north edge
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName] [um [$box getDX]] [um [$box getDY]]]
    }
  }
}
if {![llength $pins]} {
  error "no signal pin in [$block getName]"
}
set shapes {}
foreach pin $pins {
  dict incr shapes "[lindex $pin 3] [lindex $pin 4] x [lindex $pin 5]"
}
puts "signal pins [llength $pins]: $shapes"
set groups {}
foreach pin [lsort -real -index 1 $pins] {
  if {[regexp {^(?:LCLK|lane|rst_lane)(\d)} [lindex $pin 0] -> lane]} {
    dict lappend groups "lane $lane" $pin
  } else {
    dict lappend groups other $pin
  }
}
dict for {group members} $groups {
  set xs [lmap pin $members {lindex $pin 1}]
  set ys [lsort -unique [lmap pin $members {format %.2f [lindex $pin 2]}]]
  set pitch [expr {[llength $xs] > 1 ? ([lindex $xs end] - [lindex $xs 0]) / ([llength $xs] - 1) : 0}]
  puts [format "%-7s %3d pins, centres x %.2f to %.2f, mean pitch %.3f, y %s" $group [llength $members] \
    [lindex $xs 0] [lindex $xs end] $pitch $ys]
  puts "        [lmap pin $members {lindex $pin 0}]"
}

# partitions and banks
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts [format "block %s %s %s, x %s to %s, y %s to %s" [$inst getName] [$inst getOrient] [[$inst getMaster] getName] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# supply pins and straps
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[$wire getDX] > [$wire getDY]} {
        set key "[[$wire getTechLayer] getName] horizontal [um [$wire getDY]]"
        set centre [um [expr {([$wire yMin] + [$wire yMax]) / 2}]]
        set span "x [um [$wire xMin]] to [um [$wire xMax]]"
      } else {
        set key "[[$wire getTechLayer] getName] vertical [um [$wire getDX]]"
        set centre [um [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        set span "y [um [$wire yMin]] to [um [$wire yMax]]"
      }
      dict lappend straps $key [list $centre $span]
    }
  }
  dict for {key wires} $straps {
    set centres [lsort -real -unique [lmap wire $wires {lindex $wire 0}]]
    set spans [lsort -unique [lmap wire $wires {lindex $wire 1}]]
    set pitch [expr {[llength $centres] > 1 ? ([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1) : 0}]
    puts [format "strap %s %s: %d wires, %d centres %s to %s, mean pitch %.3f, %d spans, first %s" [$net getName] $key \
      [llength $wires] [llength $centres] [lindex $centres 0] [lindex $centres end] $pitch [llength $spans] [lindex $spans 0]]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr shapes "[[$box getTechLayer] getName] [um [$box getDX]] x [um [$box getDY]]"
      }
    }
    puts "supply pin [$bterm getName]: $shapes"
  }
}

# Cells as sign-off counts them (standard cells and antenna diodes, no fill), with the spare groups and
# their tie cells apart.
set counts [dict create logic 0 diodes 0 spares 0 ties 0 fill 0]
set areas [dict create logic 0 diodes 0 spares 0 ties 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  }
  if {$type ni {CORE CORE_ANTENNACELL}} {
    dict incr counts fill
    continue
  }
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    set class [expr {[string match *tielo* [$master getName]] ? "ties" : "spares"}]
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set class diodes
  } else {
    set class logic
  }
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}
set placed [expr {[dict get $counts logic] + [dict get $counts diodes] + [dict get $counts spares] + [dict get $counts ties]}]
if {$placed == 0} {
  error "no standard cell in [$block getName]"
}
puts [format "cells %d placed: %d logic (%.0f um2), %d antenna diodes (%.0f um2), %d spares (%.0f um2), %d ties (%.0f um2); %d fill" \
  $placed [dict get $counts logic] [dict get $areas logic] [dict get $counts diodes] [dict get $areas diodes] \
  [dict get $counts spares] [dict get $areas spares] [dict get $counts ties] [dict get $areas ties] [dict get $counts fill]]

# non-default routing rules by name
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict incr rules [$rule getName]
  }
}
puts "non-default rules: $rules"

# scan lockup latches
set latches {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend latches "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts "lockup latches [llength $latches]: [join $latches {, }]"
puts "session complete"
