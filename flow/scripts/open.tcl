set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) [env_list BLOCK_[string toupper $corner]_LIBS]] {
    read_liberty -corner $corner $lib
  }
}

if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef [concat [env_list ADDITIONAL_LEFS] [env_list BLOCK_LEFS]] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# a constraint that matches nothing stops the stage
tee -quiet -variable sdc_messages "read_sdc $::env(SDC_FILE)"
puts -nonewline $sdc_messages
if {[regexp {STA-\d+\] .*(not found|no valid objects)} $sdc_messages]} {
  error "$::env(SDC_FILE) names objects that the design does not have"
}
# global placement keeps the buffers of its repair at a rough placement, so the limits apply from
# detailed placement on
if {![info exists without_design_limits]} {
  design_limits
}
source $::env(PLATFORM_DIR)/setRC.tcl
# a level's own wire capacitance per layer and corner, fitted to its extraction, where it has one
if {[env_list WIRE_RC] ne ""} {
  source $::env(WIRE_RC)
}
