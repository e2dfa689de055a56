source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/open.tcl

# synthesis leftovers
eliminate_dead_logic
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]
remove_buffers

# core from the utilization target
# the area counts the scan flops that replace the plain ones and the buffers that repair_design adds
set cell_area [std_cell_area]
set scan_growth [scan_area_growth]
set placed_area [expr {($cell_area + $scan_growth) * (1 + $::env(REPAIR_ALLOWANCE) / 100.0)}]
set row_height 3.78
set site_width 0.48
set margin_x [snap $::env(CORE_MARGIN) $site_width]
set margin_y [snap $::env(CORE_MARGIN) $row_height]
set die_width $::env(DIE_WIDTH)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [snap [expr {$placed_area / ($::env(CORE_UTILIZATION) / 100.0) / $core_width}] $row_height]
puts "core height $core_height um from the utilization target"

# the outline frozen with the RTL
if {[info exists ::env(DIE_HEIGHT)]} {
  set core_height [expr {$::env(DIE_HEIGHT) - 2 * $margin_y}]
}
set die_height [expr {$core_height + 2 * $margin_y}]
puts "cell area $cell_area um2, scan growth $scan_growth um2, planned placed area $placed_area um2"
puts "core $core_width x $core_height um, die $die_width x $die_height um"

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(FLOW_SCRIPTS)/tracks.tcl

save_stage floorplan
