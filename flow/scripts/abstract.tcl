source $::env(FLOW_SCRIPTS)/util.tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
set corner $::env(ABSTRACT_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(OUT)/final.odb
read_spef $::env(OUT)/final.spef
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(OUT)/abstract/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/abstract/$::env(DESIGN_NAME).lef
}
