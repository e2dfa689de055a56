source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/scan.odb
source $::env(FLOW_SCRIPTS)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on Metal1, upright stripes on Metal4, straps on Metal5 that the top reaches from TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 50.4 -offset 12.0
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 50.4 -offset 12.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

check_supplies 0

save_stage pdn
