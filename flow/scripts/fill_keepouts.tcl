# Keep-outs of a level's fill (Design plan, Fill), written for scripts/fill.py: the layers that macros
# obstruct, bands along the outline, lanes for the stripes of the level above, the layers whose fill
# region goes into the abstract, and the quiet nets.
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc unescaped {name} {
  return [string map {\\ ""} $name]
}

# a master's rectangle as the instance places it
proc placed {inst x0 y0 x1 y1} {
  set transform [$inst getTransform]
  lassign [$transform getOffset] dx dy
  switch [$transform getOrient] {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    MX { set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
    MY { set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
    R180 { set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
    default { error "[$inst getName] has orientation [$transform getOrient], which the fill stage does not place" }
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $dx}] [expr {min($ay, $by) + $dy}] [expr {max($ax, $bx) + $dx}] [expr {max($ay, $by) + $dy}]]
}

# bands from the ends of a layer's supply straps to the die's edge, widened by a margin on either side
proc supply_entries {layer margin} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$wire getDX] >= [$wire getDY]} {
          set low [expr {max([$die yMin], [$wire yMin] - $margin)}]
          set high [expr {min([$die yMax], [$wire yMax] + $margin)}]
          if {[$wire xMin] > [$die xMin]} {
            lappend bands [list [$die xMin] $low [$wire xMin] $high]
          }
          if {[$wire xMax] < [$die xMax]} {
            lappend bands [list [$wire xMax] $low [$die xMax] $high]
          }
        } else {
          set low [expr {max([$die xMin], [$wire xMin] - $margin)}]
          set high [expr {min([$die xMax], [$wire xMax] + $margin)}]
          if {[$wire yMin] > [$die yMin]} {
            lappend bands [list $low [$die yMin] $high [$wire yMin]]
          }
          if {[$wire yMax] < [$die yMax]} {
            lappend bands [list $low [$wire yMax] $high [$die yMax]]
          }
        }
      }
    }
  }
  return $bands
}

# the die's outline less a set of rectangles, as rectangles merged along each row of the grid
proc outline_less {holes} {
  set die [[ord::get_db_block] getDieArea]
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set rects {}
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y0 [lindex $ys $row]
    set y1 [lindex $ys $row+1]
    set start ""
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
      set x0 [lindex $xs $column]
      set x1 [lindex $xs $column+1]
      set covered 0
      foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$x0 >= $hx0 && $x1 <= $hx1 && $y0 >= $hy0 && $y1 <= $hy1} {
          set covered 1
          break
        }
      }
      if {!$covered && $start eq ""} {
        set start $x0
      } elseif {$covered && $start ne ""} {
        lappend rects [list $start $y0 $x0 $y1]
        set start ""
      }
    }
    if {$start ne ""} {
      lappend rects [list $start $y0 [lindex $xs end] $y1]
    }
  }
  return $rects
}

proc write_fill_keepouts {path} {
  set block [ord::get_db_block]
  set keepouts [open $path w]
  set blocked [dict create]

  # macros: no fill of this level on the layers that they obstruct
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set outline [placed $inst 0 0 [$master getWidth] [$master getHeight]]
    set bbox [$inst getBBox]
    if {$outline ne [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      error "[$inst getName]: its master's outline does not land on its bounding box"
    }
    puts $keepouts "macro [join [lmap value $outline {microns $value}]]"
    foreach obstruction [$master getObstructions] {
      set rect [placed $inst [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
      set layer [[$obstruction getTechLayer] getName]
      puts $keepouts "exclude $layer [join [lmap value $rect {microns $value}]]"
      dict lappend blocked $layer [list [$inst getName] {*}$rect]
    }
    incr macros
  }

  # The supply stripes must run in the lanes that a macro's fill leaves them, at least the kit's 3 um of
  # TopMetal fill to TopMetal from it. A macro's obstruction is its fill grown by 0.42 um.
  set reach [um 2.58]
  set crossings 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {![dict exists $blocked $layer] || $layer ni {TopMetal1 TopMetal2}} {
          continue
        }
        foreach entry [dict get $blocked $layer] {
          lassign $entry name x0 y0 x1 y1
          if {[$wire xMin] - $reach < $x1 && [$wire xMax] + $reach > $x0 && [$wire yMin] - $reach < $y1 && [$wire yMax] + $reach > $y0} {
            puts "[$net getName] $layer stripe at [microns [$wire xMin]] [microns [$wire yMin]] stands within 3 um of the fill of $name"
            incr crossings
          }
        }
      }
    }
  }
  if {$crossings > 0} {
    error "$crossings supply stripes stand too near a macro's fill"
  }

  # bands along the outline, by layer
  set die [$block getDieArea]
  foreach {layer inset} $::env(FILL_EDGE) {
    puts $keepouts "inset $layer $inset"
  }

  # lanes kept free for the stripes of the level above
  foreach {layer axis first pitch stripe} [env_list FILL_LANES] {
    set margin $::env(FILL_LANE_MARGIN)
    set extent [ord::dbu_to_microns [expr {$axis eq "x" ? [$die dx] : [$die dy]}]]
    set across [ord::dbu_to_microns [expr {$axis eq "x" ? [$die dy] : [$die dx]}]]
    for {set edge $first} {$edge < $extent} {set edge [expr {$edge + $pitch}]} {
      set low [expr {max(0.0, $edge - $margin)}]
      set high [expr {min($extent, $edge + $stripe + $margin)}]
      if {$axis eq "x"} {
        puts $keepouts [format "exclude %s %.3f 0 %.3f %.3f" $layer $low $high $across]
      } else {
        puts $keepouts [format "exclude %s 0 %.3f %.3f %.3f" $layer $low $across $high]
      }
    }
  }

  # A block pin that obstructions above it touch on every layer stops the top's grid (PDN-0006), so one
  # layer's fill leaves the level's own supply straps on a second layer open.
  foreach {layer strap_layer} [env_list FILL_PIN_WINDOWS] {
    set windows 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
            continue
          }
          puts $keepouts "hole $layer [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]"
          incr windows
        }
      }
    }
    puts "$windows windows in the $layer fill over the $strap_layer straps"
  }

  # The chip's grid reaches the supply straps at their ends, so a band along each strap stays free of
  # fill out to the die's edge, the kit's 3 um of TopMetal fill to TopMetal wide on either side.
  foreach layer [env_list FILL_SUPPLY_ENTRIES] {
    set entries 0
    foreach band [supply_entries $layer [um 3.0]] {
      puts $keepouts "exclude $layer [join [lmap value $band {microns $value}]]"
      incr entries
    }
    puts "$entries bands from the $layer supply straps to the die's edge"
  }

  # layers whose fill the level above sees as obstructed
  foreach layer [env_list FILL_OBSTRUCTED] {
    puts $keepouts "obstruct $layer"
  }

  # quiet nets: clock trunks (the nets with the tree's non-default rule), the nets on listed pins (such
  # as the Gray pointer bits into their first synchronizer stage), and the inputs from listed ports
  # through the port buffers
  set quiet [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set quiet [$net getName] trunk
    }
  }
  foreach pattern [env_list FILL_QUIET_PINS] {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "FILL_QUIET_PINS: $pattern matches no pin"
    }
    foreach net [get_nets -of_objects $pins] {
      dict set quiet [[sta::sta_to_db_net $net] getName] pin
    }
  }
  foreach pattern [env_list FILL_QUIET_PORTS] {
    set ports [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] $pattern]
    if {[llength $ports] == 0} {
      error "FILL_QUIET_PORTS: $pattern matches no port"
    }
    foreach port $ports {
      set net [[$block findBTerm $port] getNet]
      for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        if {![dict exists $quiet [$net getName]]} {
          dict set quiet [$net getName] lane
        }
        # on through a single port buffer
        set next "NULL"
        foreach iterm [$net getITerms] {
          set master [[$iterm getInst] getMaster]
          if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal]} {
                set next [$output getNet]
              }
            }
          }
        }
        set net $next
      }
    }
  }
  set counts [dict create]
  foreach name [lsort [dict keys $quiet]] {
    set class [dict get $quiet $name]
    puts $keepouts "quiet $class [unescaped $name]"
    dict incr counts $class
  }
  close $keepouts
  puts "macros $macros, quiet nets: $counts"
}

# the metal fill of scripts/fill.py into the database, and fill that it takes out
proc apply_fill {added {removed ""}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set taken 0
  if {$removed ne ""} {
    set gone [dict create]
    set channel [open $removed]
    while {[gets $channel line] >= 0} {
      dict set gone $line 1
    }
    close $channel
    foreach fill [$block getFills] {
      set rect [$fill getRect]
      set key "[[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      if {[dict exists $gone $key]} {
        odb::dbFill_destroy $fill
        dict unset gone $key
        incr taken
      }
    }
    if {[dict size $gone] > 0} {
      error "[dict size $gone] fill shapes to take out are not in the database, e.g. [lindex [dict keys $gone] 0]"
    }
  }
  set channel [open $added]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "fill on $name, which the technology does not have"
    }
    odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
    incr count
  }
  close $channel
  puts "fill shapes: $count added, $taken taken out"
}
