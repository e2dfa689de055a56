# CORE_CLK arrival at the reference register of the hand-off constraints in HANDOFF_DIR, and the mean over
# the top's registers, at the three corners. The top (TOP_LAYOUT) is timed as sign-off times it, on its
# final layout with the partition's Liberty, so the banks stay out of the mean.
set layout $::env(TOP_LAYOUT)
set handoff $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set sdc $handoff/mbf_cluster/mbf_cluster_func.sdc

set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
set extraction [dict create slow final_slow.spef typ final.spef fast final_fast.spef]
set inputs [list $sdc $layout/final.odb]
foreach corner {slow typ fast} {
  lappend inputs $layout/[dict get $extraction $corner] $handoff/mbf_tile/mbf_tile_$corner.lib
}
foreach input $inputs {
  if {![file isfile $input]} {
    error "$input is missing"
  }
}

set file [open $sdc]
set text [read $file]
close $file
if {![regexp -- {-clock CORE_CLK -reference_pin \[get_pins \x7b([^\x7d]+)\x7d\]} $text -> reference]} {
  error "$sdc names no CORE_CLK reference register"
}

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $platform/lib/$library.lib
  }
  read_liberty -corner $corner $handoff/mbf_tile/mbf_tile_$corner.lib
}
read_db $layout/final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $layout/[dict get $extraction $corner]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the mean as the constraints' helper takes it
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure CORE_CLK] name pins means
if {![dict size $means]} {
  error "no CORE_CLK register arrival in $layout"
}
set pin [get_pins $reference]
if {$pin eq ""} {
  error "the reference register $reference is not in $layout"
}
set vertex [lindex [$pin vertices] 0]
foreach side {min max} {
  set times($side) [::clock_arrival::edges $vertex rise $side]
}
puts "CORE_CLK reference register $reference"
foreach corner {slow typ fast} {
  puts [format "%-4s early %.3f ns, late %.3f ns, mean of %d top registers %.3f ns" $corner \
    [expr {[dict get $times(min) [list CORE_CLK $corner rise]] * 1e9}] \
    [expr {[dict get $times(max) [list CORE_CLK $corner rise]] * 1e9}] \
    [dict size $pins] [expr {[dict get $means $corner] * 1e9}]]
}
puts "session complete"
