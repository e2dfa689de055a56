source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/floorplan.odb
source $::env(FLOW_SCRIPTS)/open.tcl

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]

# lane interface on the south edge, under the elastic buffer
set lane [get_ports {LCLK lane_valid lane_frame lane_data[*] rst_lane_n}]
spread_pins $lane south [expr {0.30 * $width}] [expr {0.70 * $width}] $::env(PIN_LAYER_V)

# core interfaces on the north edge, towards the bank gap east of the partition
set north {}
foreach interface {{CORE_CLK rst_core_n} {cfg_valid cfg_addr[*] cfg_data[*]} {align_* fire_*}
                   {beam_valid beam_first beam_data0[*] beam_data1[*]} {stat_*} {test_mode scan_en scan_in[*] scan_out[*]}} {
  foreach port [get_ports $interface] {
    lappend north $port
  }
}
spread_pins $north north [expr {0.45 * $width}] [expr {0.97 * $width}] $::env(PIN_LAYER_V)

set placed [expr {[llength $lane] + [llength $north]}]
if {$placed != [llength [get_ports *]]} {
  error "[llength [get_ports *]] ports, but $placed have a place on an edge"
}

save_stage pins
