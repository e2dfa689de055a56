source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/global_place.odb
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

check_constraints

save_stage scan_stitch
