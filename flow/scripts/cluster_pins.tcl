source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/floorplan.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set placed {}

# each lane port straight under the partition pin that it feeds
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mbf_tile"} {
    continue
  }
  set south [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found || $y > $south + [um 1]} {
      continue
    }
    set port [lindex [$net getBTerms] 0]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name [$port getName] -layer $layer -location [list [ord::dbu_to_microns $x] 0] \
      -force_to_die_boundary -placed_status
    lappend placed [$port getName]
  }
}
if {[llength [get_ports {LCLK* lane* rst_lane*}]] != [llength $placed]} {
  error "[llength $placed] lane ports placed under the partitions"
}

# core clock, downlink, uplink and test ports about the centre of the north edge
set north {}
foreach interface {{CORE_CLK rst_core_n} {dl_data[*] dl_valid dl_strobe} {ul_data[*] ul_valid}
                   {test_mode scan_en scan_in[*] scan_out[*]}} {
  foreach port [get_ports $interface] {
    lappend north $port
  }
}
set centre [expr {[ord::dbu_to_microns [$die dx]] / 2}]
set span [expr {[llength $north] * $::env(NORTH_PIN_PITCH)}]
spread_pins $north north [expr {$centre - $span / 2}] [expr {$centre + $span / 2}] $::env(PIN_LAYER_V)

if {[llength $placed] + [llength $north] != [llength [get_ports *]]} {
  error "[llength [get_ports *]] ports, but [expr {[llength $placed] + [llength $north]}] have a place on an edge"
}

save_stage pins
