source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/scan.odb
source $::env(FLOW_SCRIPTS)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on Metal1 and a TopMetal1 and TopMetal2 mesh whose TopMetal2 straps are the supply pins
# The TopMetal1 pitch divides the partition pitch, so that a stripe pair stands in the middle of every
# channel beside a partition, whose short rows no other stripe reaches.
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    lappend tiles [list [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] xMax]]]
  }
}
lassign [lsort -real -index 0 $tiles] first second
set channel [expr {[lindex $second 0] - [lindex $first 1]}]
set channel_pitch [expr {[lindex $second 0] - [lindex $first 0]}]
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set stripe_pitch [expr {round(100 * $channel_pitch / round($channel_pitch / 75.0)) / 100.0}]
set stripe_offset [expr {round(100 * fmod([lindex $first 0] - $channel / 2 - 5.0 - $core_west, $stripe_pitch)) / 100.0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 2.0 -pitch $stripe_pitch -offset $stripe_offset

# TopMetal2 straps, fed by the chip only at their west and east ends (TopMetal2 is the kit's top layer).
# Each rail's current at the power budget is shared by the straps of that rail, which the TopMetal1
# stripes tie together. A strap fed at both ends under an even load drops I R / 8 at its middle, and the
# straps may take 0.5% of the supply less the 0.08% of the grid below them, so that the top keeps half
# of its 1.0% share for the chip's own grid up to the edge. The pitch keeps the partition's TopMetal2
# fill lanes, and straps wider than 5.0 um would take the kit's wide-metal spacing.
set core [$block getCoreArea]
set strap_length [ord::dbu_to_microns [$core dx]]
set strap_pitch 75.6
set rail_current [expr {83.0e-3 / 1.2}]
set strap_current [expr {$rail_current * $strap_pitch / [ord::dbu_to_microns [$core dy]]}]
set strap_drop [expr {(0.005 - 0.0008) * 1.2}]
set sheet [[[ord::get_db_tech] findLayer TopMetal2] getResistance]
set strap_width [expr {ceil(10 * $strap_current * $sheet * $strap_length / (8 * $strap_drop)) / 10.0}]
if {$strap_width > 5.0} {
  error "TopMetal2 straps of $strap_width um would take the wide-metal spacing"
}
puts "TopMetal2 straps: $strap_width um at $strap_pitch um, [format %.2f [expr {1e3 * $strap_current}]] mA each"
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their Metal5 straps meet the TopMetal1 stripes
define_pdn_grid -macro -name partition -cells mbf_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

# banks: Metal5 straps across the Metal4 supply pins, under the TopMetal1 stripes
define_pdn_grid -macro -name bank -cells $::env(SRAM) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen

check_supplies 0

save_stage pdn
