# the patch module mapped onto the spare gate types alone; its registers stay generic, since the
# mapping script lays them onto spare scan flip-flops, which keep their clock, reset and scan pins
set liberty $::env(PATCH_LIBERTY)
set kept {}
set file [open $::env(SPARE_GROUP)]
foreach {cell count} [read $file] {
  if {![string match sg13g2_sdf* $cell] && $cell ni {sg13g2_antennanp sg13g2_dlygate4sd3_1}} {
    lappend kept $cell
  }
}
close $file

set file [open $liberty]
set excluded {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell] && $cell ni $kept} {
    lappend excluded -dont_use $cell
  }
}
close $file

yosys read_verilog $::env(PATCH_RTL)
yosys synth -top mbf_pair_phase -flatten
yosys dfflegalize -cell {$_DFF_PN0_} 01
yosys opt_clean
yosys abc -liberty $liberty {*}$excluded
yosys opt_clean
yosys tee -o $::env(PATCH_OUT).stat stat
yosys write_json $::env(PATCH_OUT).json
yosys write_verilog -noattr $::env(PATCH_OUT).v
