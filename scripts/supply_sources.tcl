# Writes the points where each level's supply grid is fed, for sign-off's ir check ([power] sources).
#
# The top: the chip's grid reaches the top's TopMetal2 supply straps only at their west and east ends
# (TopMetal2 is the kit's top layer). FEED=ends gives one point at each end of every strap, FEED=west one
# at each west end. A point stands half the strap's width in from the end, on the strap's centre line.
# The partition: the top feeds its Metal5 supply straps only where the top's TopMetal1 stripes of the
# same net cross them. A point stands at the centre of each crossing, in the partition's coordinates.
# The top's stripes drift by a fraction of a micron from one partition to the next, so the crossing is
# the part of the stripe that all partitions share; a point outside it fails.
#
# The grid is read by query from the top's database (TOP_DB), never from the grid script's numbers.
# openroad -exit -no_init scripts/supply_sources.tcl with TOP_DB, FEED (ends, west or tile) and OUT.

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feed $::env(FEED)
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc fail {message} { puts stderr "supply_sources: $message"; exit 1 }

# the stripes of the top's own grid on one layer, as {xMin yMin xMax yMax}
proc stripes {net layer} {
  set found {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq "STRIPE"} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

set points [dict create]
if {$feed in {ends west}} {
  foreach net {VDD VSS} {
    # pieces of one strap share its centre line; they must join into one run from end to end
    set rows [dict create]
    foreach piece [stripes $net TopMetal2] {
      lassign $piece x0 y0 x1 y1
      if {$x1 - $x0 <= $y1 - $y0} { fail "$net TopMetal2 stripe at y [um $y0] is not horizontal" }
      dict lappend rows "$y0 $y1" [list $x0 $x1]
    }
    if {[dict size $rows] == 0} { fail "no TopMetal2 straps on $net" }
    foreach row [lsort -integer -index 0 [dict keys $rows]] {
      lassign $row y0 y1
      set pieces [lsort -integer -index 0 [dict get $rows $row]]
      lassign [lindex $pieces 0] west reach
      foreach piece [lrange $pieces 1 end] {
        if {[lindex $piece 0] > $reach} { fail "$net TopMetal2 strap at y [um $y0] is broken from x [um $reach] to [um [lindex $piece 0]]" }
        set reach [expr {max($reach, [lindex $piece 1])}]
      }
      set half [expr {($y1 - $y0) / 2}]
      set y [expr {$y0 + $half}]
      dict lappend points $net [list TopMetal2 [um [expr {$west + $half}]] [um $y]]
      if {$feed eq "ends"} { dict lappend points $net [list TopMetal2 [um [expr {$reach - $half}]] [um $y]] }
    }
  }
  set what "one point at [expr {$feed eq "ends" ? "each end" : "the west end"}] of each TopMetal2 supply strap"
} elseif {$feed eq "tile"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mbf_tile"} {
      if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is placed [$inst getOrient]; only R0 is read" }
      lappend tiles $inst
    }
  }
  if {[llength $tiles] == 0} { fail "no mbf_tile instance" }
  set master [[lindex $tiles 0] getMaster]
  foreach net {VDD VSS} {
    # the partition's Metal5 pin straps of the net, in its own coordinates
    set straps {}
    foreach term [$master getMTerms] {
      if {[$term getName] ne $net} continue
      foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
          if {[[$box getTechLayer] getName] eq "Metal5" && [$box getDX] > [$box getDY]} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set straps [lsort -unique $straps]
    if {[llength $straps] == 0} { fail "mbf_tile has no horizontal Metal5 $net pin" }
    # the x spans of the top's TopMetal1 stripes that every partition holds, in partition coordinates
    set shared {}
    set first 1
    foreach inst $tiles {
      set box [$inst getBBox]
      set spans {}
      foreach stripe [stripes $net TopMetal1] {
        lassign $stripe x0 y0 x1 y1
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]} {
          lappend spans [list [expr {$x0 - [$box xMin]}] [expr {$x1 - [$box xMin]}]]
        }
      }
      set spans [lsort -integer -index 0 $spans]
      if {$first} {
        set shared $spans
        set first 0
      } elseif {[llength $spans] != [llength $shared]} {
        fail "[$inst getName] is crossed by [llength $spans] TopMetal1 $net stripes, another partition by [llength $shared]"
      } else {
        set narrowed {}
        foreach a $shared b $spans {
          set lo [expr {max([lindex $a 0], [lindex $b 0])}]
          set hi [expr {min([lindex $a 1], [lindex $b 1])}]
          if {$hi <= $lo} { fail "the TopMetal1 $net stripes drift off one another between partitions" }
          lappend narrowed [list $lo $hi]
        }
        set shared $narrowed
      }
    }
    if {[llength $shared] == 0} { fail "no TopMetal1 $net stripe crosses a partition" }
    foreach span $shared {
      foreach strap $straps {
        set x [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
        set y [expr {([lindex $strap 1] + [lindex $strap 3]) / 2}]
        dict lappend points $net [list Metal5 [um $x] [um $y]]
      }
    }
  }
  set what "one point at the centre of each crossing of the top's TopMetal1 stripes over the partition's\n# Metal5 supply straps, in the partition's coordinates"
} else {
  fail "FEED must be ends, west or tile"
}

set out [open $::env(OUT) w]
puts $out "# Generated by scripts/supply_sources.tcl from the top's layout; do not edit (make supply-sources)."
puts $out "# Sign-off's ir check feeds each supply net at these points only (\[power\] sources):"
puts $out "# $what."
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  foreach point [dict get $points $net] {
    lassign $point layer x y
    puts $out "  \[\"$layer\", $x, $y\],"
  }
  puts $out "\]"
  puts "supply_sources: $feed: $net [llength [dict get $points $net]] points"
}
close $out
