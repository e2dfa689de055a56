source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/open.tcl

# synthesis leftovers
eliminate_dead_logic
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

set block [ord::get_db_block]
set row_height 3.78
set site_width 0.48

# partitions in tile order, told apart by the lane clock that each one takes
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    set clock [[[$inst findITerm LCLK] getNet] getName]
    if {![regexp {^LCLK([0-3])$} $clock -> index]} {
      error "[$inst getName] takes its lane clock from $clock"
    }
    lappend tiles [list $index $inst]
  }
}
set tiles [lmap item [lsort -integer -index 0 $tiles] {lindex $item 1}]
if {[llength $tiles] != 4} {
  error "expected four partitions, found [llength $tiles]"
}

# banks by the number in their instance name
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    if {![regexp {bank\D*(\d+)} [$inst getName] -> index]} {
      error "no bank number in [$inst getName]"
    }
    lappend banks [list $index $inst]
  }
}
set banks [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}]
if {[llength $banks] != 8} {
  error "expected eight banks, found [llength $banks]"
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel [expr {floor($::env(CHANNEL) / $site_width) * $site_width}]
set gap $::env(BANK_GAP)
set halo $::env(BANK_HALO)

# outline: the partition row with a channel at each end, and from south to north the lane buffer rows,
# the partitions, a narrow channel, the first bank row, the central strip, the second bank row and the north strip
set margin_x [snap $::env(CORE_MARGIN) $site_width]
set margin_y [snap $::env(CORE_MARGIN) $row_height]
set core_width [snap [expr {4 * $tile_width + 5 * $channel}] $site_width]
set south_row [snap $::env(SOUTH_ROWS) $row_height]
set south_channel [snap $::env(SOUTH_CHANNEL) $row_height]
set north_strip [snap $::env(NORTH_STRIP) $row_height]

set cell_area [std_cell_area]
set scan_growth [scan_area_growth]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $::env(REPAIR_ALLOWANCE) / 100.0)}]
set free_area [expr {$placed_area / ($::env(CORE_UTILIZATION) / 100.0)}]
puts "cell area $cell_area um2, scan growth $scan_growth um2, planned placed area $placed_area um2"

proc place_block {inst x y orientation} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# the outline for a given central strip
proc make_floorplan {central_strip} {
  global margin_x margin_y core_width tile_height south_row south_channel bank_height north_strip row_height
  global site_width channel gap halo tile_width bank_width tiles banks bank_x tile_row first_row second_row core_top
  set core_height [snap [expr {$south_row + $tile_height + $south_channel + 2 * $bank_height + $central_strip + $north_strip}] $row_height]
  foreach inst [concat $tiles $banks] {
    $inst setPlacementStatus UNPLACED
  }
  initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  set core_top [expr {$margin_y + $core_height}]

  # bank pairs centred over the channels between partitions 0 and 1 and between 2 and 3, with a
  # keep-out around each bank
  set tile_row [expr {$margin_y + $south_row}]
  set first_row [snap [expr {$tile_row + $tile_height + $south_channel}] $row_height]
  set second_row [snap [expr {$first_row + $bank_height + $central_strip}] $row_height]
  set bank_x {}
  foreach pair {0 2} {
    set centre [expr {$margin_x + $channel + ($pair + 1) * $tile_width + $pair * $channel + $channel / 2.0}]
    lappend bank_x [expr {floor(($centre - $gap / 2 - $bank_width) / $site_width) * $site_width}]
    lappend bank_x [snap [expr {$centre + $gap / 2}] $site_width]
  }
  foreach index {0 1 4 5} x $bank_x {
    place_block [lindex $banks $index] $x $first_row MX
  }
  foreach index {2 3 6 7} x $bank_x {
    place_block [lindex $banks $index] $x $second_row R0
  }
  cut_rows -halo_width_x $halo -halo_width_y $halo

  # partitions above the lane buffer rows, with no keep-out, so that a scan flop fits in a channel
  set tile_x [snap [expr {$margin_x + $channel}] $site_width]
  foreach inst $tiles {
    place_block $inst $tile_x $tile_row R0
    set tile_x [expr {$tile_x + $tile_width + $channel}]
  }
  cut_rows
}

# Areas that take only buffers, in um: the lane buffer rows outside the lane pins' spans, the
# channels beside and above the partitions, the bank gaps, which carry every north-south route, and
# the north strip outside the port span. The top's logic then stays in the central strip.
proc buffer_areas {} {
  global margin_x margin_y core_width tile_width tile_height bank_width bank_height tiles bank_x
  global tile_row first_row second_row core_top north_span
  set west $margin_x
  set east [expr {$margin_x + $core_width}]
  set areas {}
  set edge $west
  foreach inst $tiles {
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    lappend areas [list $edge $margin_y [expr {$x + 0.28 * $tile_width}] $tile_row]
    lappend areas [list $edge $tile_row $x [expr {$tile_row + $tile_height}]]
    set edge [expr {$x + 0.72 * $tile_width}]
    lappend areas [list $edge $margin_y [expr {$x + $tile_width}] $tile_row]
    set edge [expr {$x + $tile_width}]
  }
  lappend areas [list $edge $margin_y $east $tile_row]
  lappend areas [list $edge $tile_row $east [expr {$tile_row + $tile_height}]]
  lappend areas [list $west [expr {$tile_row + $tile_height}] $east $first_row]
  set edges [list $west]
  foreach x $bank_x {
    lappend edges $x [expr {$x + $bank_width}]
  }
  lappend edges $east
  foreach {from to} $edges {
    foreach row [list $first_row $second_row] {
      lappend areas [list $from $row $to [expr {$row + $bank_height}]]
    }
  }
  set north [expr {$second_row + $bank_height}]
  set centre [expr {($west + $east) / 2.0}]
  lappend areas [list $west $north [expr {$centre - $north_span / 2}] $core_top]
  lappend areas [list [expr {$centre + $north_span / 2}] $north $east $core_top]
  return $areas
}

# row area under the given areas, in um2
proc covered_row_area {areas} {
  set covered 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach area $areas {
      lassign [lmap value $area {um $value}] x0 y0 x1 y1
      set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
      if {$dx > 0 && $dy > 0} {
        set covered [expr {$covered + double($dx) * $dy}]
      }
    }
  }
  return [expr {$covered / pow([ord::microns_to_dbu 1], 2)}]
}

# the north ports, with a margin for their buffers
set north_ports [expr {[llength [get_ports *]] - [llength [get_ports {LCLK* lane* rst_lane*}]]}]
set north_span [expr {$north_ports * $::env(NORTH_PIN_PITCH) + 2 * $::env(NORTH_MARGIN)}]

# central strip from the utilization target: a first outline at the least strip, then the strip
# grown by the area still missing, since every row of it spans the core
set central_strip [snap $::env(CENTRAL_STRIP_MIN) $row_height]
make_floorplan $central_strip
set rows [expr {[row_area] - [covered_row_area [buffer_areas]]}]
if {$rows < $free_area} {
  set central_strip [snap [expr {$central_strip + ($free_area - $rows) / $core_width}] $row_height]
  make_floorplan $central_strip
  set rows [expr {[row_area] - [covered_row_area [buffer_areas]]}]
}
puts "central strip $central_strip um from the utilization target"

# the outline frozen with the RTL
if {[info exists ::env(CENTRAL_STRIP)]} {
  set central_strip $::env(CENTRAL_STRIP)
  make_floorplan $central_strip
  set rows [expr {[row_area] - [covered_row_area [buffer_areas]]}]
}
source $::env(FLOW_SCRIPTS)/tracks.tcl
set die [$block getDieArea]
puts "central strip $central_strip um, die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
puts [format "planned utilization %.1f%% of %.0f um2 left for logic" [expr {100.0 * $placed_area / $rows}] $rows]

foreach area [buffer_areas] {
  lassign [lmap value $area {um $value}] x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
  }
}

save_stage floorplan
