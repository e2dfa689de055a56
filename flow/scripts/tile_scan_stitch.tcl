source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/global_place.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl

# registers by clock tree: the core clock port, or the lane clock mux
set core {}
set lane {}
foreach inst [scan_flops] {
  if {[clock_root $inst] eq "CORE_CLK"} {
    lappend core $inst
  } else {
    lappend lane $inst
  }
}
puts "[llength $core] registers on the core clock tree, [llength $lane] on the lane clock tree"

# two chains of equal length: chain 1 on the core tree alone, chain 0 from the core tree
# through one lockup latch into the lane tree, where it ends
set core [serpentine $core $::env(SCAN_COLUMN)]
set length [expr {([llength $core] + [llength $lane] + 1) / 2}]
set split [expr {[llength $core] - $length}]
set chain_core [lrange $core 0 $split-1]
set latch [lockup_latch scan_lockup0 [[$block findBTerm CORE_CLK] getNet] [lindex $chain_core end]]
set chain0 [concat $chain_core [list $latch] [end_on_clean_register [serpentine $lane $::env(SCAN_COLUMN)]]]
set chain1 [end_on_clean_register [lrange $core $split end]]

stitch $chain0 [[$block findBTerm "scan_in\[0\]"] getNet] [$block findBTerm "scan_out\[0\]"]
stitch $chain1 [[$block findBTerm "scan_in\[1\]"] getNet] [$block findBTerm "scan_out\[1\]"]
report_chains [list $chain0 $chain1]

check_constraints

save_stage scan_stitch
