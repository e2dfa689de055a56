source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/spares.odb
source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/scan_chains.tcl

# registers by clock tree: the core clock port, or the lane clock mux
set core {}
set lane {}
foreach inst [scan_flops] {
  set root [clock_root $inst]
  if {$root eq "CORE_CLK"} {
    lappend core $inst
  } else {
    lappend lane $inst
    set lane_clock [[[$block findInst $root] findITerm X] getNet]
  }
}
puts "[llength $core] registers on the core clock tree, [llength $lane] on the lane clock tree"

# Two chains of equal length. Chain 1 stays on the core tree. Chain 0 crosses into the lane tree and
# back through a lockup latch each way, and ends on the core tree, since scan_out is timed on the core
# clock and a lane register there would be a crossing. The lane part ends on a clean register too,
# since its last register also feeds the lockup latch.
set core [serpentine $core $::env(SCAN_COLUMN)]
set lane [end_on_clean_register [serpentine $lane $::env(SCAN_COLUMN)]]
set length [expr {([llength $core] + [llength $lane] + 1) / 2}]
set split [expr {[llength $core] - $length}]
set into_lane [lockup_latch scan_lockup0 [[$block findBTerm CORE_CLK] getNet] [lindex $lane 0]]
set into_core [lockup_latch scan_lockup1 $lane_clock [lindex $lane end]]
set chain0 [concat [list $into_lane] $lane [list $into_core] [end_on_clean_register [lrange $core 0 $split-1]]]
set chain1 [end_on_clean_register [lrange $core $split end]]

stitch $chain0 [[$block findBTerm "scan_in\[0\]"] getNet] [$block findBTerm "scan_out\[0\]"]
stitch $chain1 [[$block findBTerm "scan_in\[1\]"] getNet] [$block findBTerm "scan_out\[1\]"]
report_chains [list $chain0 $chain1]

# port buffers
# buffer_ports passes over clock inputs and inputs under case analysis, so these get a buffer from
# insert_buffer, which crashes here unless the buffer is named. CORE_CLK is buffered by its tree's root.
buffer_ports -inputs -outputs
foreach name {LCLK test_mode scan_en} {
  set port [$block findBTerm $name]
  lassign [$port getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$port getNet] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer_$name -net_name ${name}_buffered
}

check_constraints

save_stage scan_stitch
