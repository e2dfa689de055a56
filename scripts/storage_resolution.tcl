# The read register's frame and lap bits (u_fifo.read_word[25:24]) can sample a storage word while the
# lane writes it after a lane stop (Interface specification, Elastic buffer and alignment), and they
# reach the aligner and the read pointer in the same cycle. The worst setup slack of their paths is the
# time that a metastable read register has to resolve. Partition alone, slow corner, at PERIOD, on the
# sign-off run's netlist and extraction.
set platform $::env(PLATFORM_DIR)
set signoff $::env(TILE_SIGNOFF)
set netlist $signoff/layout/final.v
set spef $signoff/parasitics/slow_1p08V_125C.spef
foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $netlist
link_design mbf_tile
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/mbf_tile/func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
# as in the flat checks, the port delays reduced the nets before the loads were set
read_spef $spef

set registers {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[string match {u_fifo.read_word\[2[45]\]*} $name]} {
    lappend registers $cell
  }
}
if {[llength $registers] != 2} {
  puts "FAIL: found [llength $registers] registers for u_fifo.read_word\[25:24\], expected 2"
  exit 1
}

puts [format "period %s ns, slow corner" $::env(PERIOD)]
set worst ""
foreach cell $registers {
  set paths [find_timing_paths -from [get_pins -of_objects $cell -filter "direction == output"] -path_delay max \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "FAIL: no timed path from [get_full_name $cell]"
    exit 1
  }
  set path_end [lindex $paths 0]
  set slack [expr {[$path_end slack] * 1e9}]
  puts [format "  %-40s worst slack %.3f ns to %s" [get_full_name $cell] $slack [get_full_name [[$path_end path] pin]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "resolution time left: %.3f ns" $worst]
