# Extraction of one routed database, in a session of its own, since extract_parasitics drops the
# router's patches from the database that it reads.
#   EXTRACT_DB    the routed database
#   EXTRACT_BASE  BASE.spef nominal, BASE_slow.spef and BASE_fast.spef at the corners, and
#                 BASE_slow_repair.spef, the slow corner raised by REPAIR_CAP_RISE for the repair rounds
# Cut resistances and the corners' capacitance factors are the sign-off extraction's ('signoff help
# timing': slow with maximum and fast with minimum RC, via resistance as for the drop analysis), so that
# the flow repairs against the wires that sign-off times.
source $::env(FLOW_SCRIPTS)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(EXTRACT_DB)
set tech [ord::get_db_tech]
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    error "CUT_RESISTANCE names $layer, which the technology does not have"
  }
  $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::env(RCX_RULES)
set base $::env(EXTRACT_BASE)
write_spef $base.spef

# the corner copies differ from the nominal file only in the capacitance unit
set channel [open $base.spef]
set text [read $channel]
close $channel
foreach {corner factor} $::env(EXTRACT_CAP_SCALE) {
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled] != 1} {
    error "$base.spef has no '*C_UNIT 1 PF' line to scale"
  }
  set channel [open ${base}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
# the slow corner for the repair rounds, with the fill's rise (REPAIR_CAP_RISE in flow/common.mk)
set slow [dict get $::env(EXTRACT_CAP_SCALE) slow]
set factor [format %.4f [expr {$slow * $::env(REPAIR_CAP_RISE)}]]
regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled
set channel [open ${base}_slow_repair.spef w]
puts -nonewline $channel $scaled
close $channel
puts "extracted $base.spef and its corners: $::env(EXTRACT_CAP_SCALE), and slow at $factor for repair"
