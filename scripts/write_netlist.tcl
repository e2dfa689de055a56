set database $::env(CHECK_DB)
set prefix $::env(CHECK_PREFIX)
set platform $::env(PLATFORM_DIR)

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $database
set block [ord::get_db_block]
puts "$database: [llength [$block getInsts]] instances"

# netlist and placement parasitics for timing
if {$::env(CHECK_PURPOSE) eq "timing"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $prefix.spef
  write_verilog $prefix.v
  exit
}

# Netlist for simulation, with a clock-to-output delay on every register. With the kit's zero-delay
# models, a register whose clock arrives a delta cycle later than its neighbour's, behind a clock
# buffer or gate, can sample the neighbour's new value; 100 ps on Q keeps the order of the shift.
# Each output net gets a plain name, and the register drives it through a delayed assignment.
set delays {}
set scan 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {[$inst findITerm CLK] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan
  }
  set name register_[llength $delays]
  [$output getNet] rename ${name}_out
  $output disconnect
  $output connect [odb::dbNet_create $block ${name}_q]
  lappend delays "  assign #0.1 ${name}_out = ${name}_q;"
}
puts "scan registers: $scan"

write_verilog $prefix.v
set file [open $prefix.v]
set netlist [read $file]
close $file
set file [open $prefix.v w]
puts -nonewline $file [regsub {endmodule\s*$} $netlist "[join $delays \n]\nendmodule\n"]
close $file
