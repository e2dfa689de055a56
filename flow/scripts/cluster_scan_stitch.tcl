source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/spares.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl

# partition n carries chains 2n and 2n+1; the top's registers, all on the core tree, go ahead of
# them in eight groups from west to east, each over its partition
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile"} {
    regexp {([0-3])$} [[[$inst findITerm LCLK] getNet] getName] -> index
    dict set partitions $index $inst
  }
}

set keyed {}
foreach inst [scan_flops] {
  if {[clock_root $inst] ne "CORE_CLK"} {
    error "[$inst getName] is not on the core clock tree"
  }
  lappend keyed [list [lindex [flop_center $inst] 0] $inst]
}
set by_x [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

set chains {}
set index 0
foreach part [split_evenly $by_x 8] {
  set partition [dict get $partitions [expr {$index / 2}]]
  set sink [$partition findITerm "scan_in\[[expr {$index % 2}]\]"]
  set chain [serpentine $part $::env(SCAN_COLUMN)]
  stitch $chain [[$block findBTerm "scan_in\[$index\]"] getNet] $sink
  lappend chains $chain
  incr index
}
report_chains $chains

# port buffers
# buffer_ports passes over clock inputs and inputs under case analysis, so these get a buffer from
# insert_buffer, which crashes unless the buffer is named. CORE_CLK is buffered by its tree's root.
buffer_ports -inputs -outputs
foreach name {LCLK0 LCLK1 LCLK2 LCLK3 test_mode scan_en} {
  set port [$block findBTerm $name]
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$port getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer_$name -net_name ${name}_buffered
}

check_constraints

save_stage scan_stitch
