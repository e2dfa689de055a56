set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set layout $::env(HANDOFF_LAYOUT)
set platform $::env(PLATFORM_DIR)
set sdc constraints/$level/$mode.sdc

# The reference register of each port budget is chosen with all three corners in one session, so that
# it lies near the mean clock arrival at each of them.
set libraries [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}]
set extraction [dict create slow final_slow.spef typ final.spef fast final_fast.spef]
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach library [dict get $libraries $corner] {
    read_liberty -corner $corner $platform/lib/$library.lib
  }
  if {$level eq "mbf_cluster"} {
    read_liberty -corner $corner $::env(HANDOFF_TILE_VIEWS)/mbf_tile_$corner.lib
  }
}

# final layout, as sign-off times a level
read_db $layout/final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $layout/[dict get $extraction $corner]
}
set ::clock_tree_built 1
read_sdc $sdc

# the committed file with the helper's source line dropped and each mean arrival replaced by its register
set file [open $sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set resolved {}
set skip 0
foreach line $lines {
  if {[regexp {^source \S+/sdc\.tcl$} $line]} {
    continue
  }

  # Each grade's file holds its period as a number, so that it reads alone. The test of PERIOD and the
  # comments above it, which describe the variable, give way to a label with the grade.
  if {$skip} {
    set skip [expr {$line ne "\}"}]
    continue
  }
  if {[regexp {^if \{.*::env\(PERIOD\)} $line]} {
    while {[llength $resolved] && [string match "#*" [lindex $resolved end]]} {
      set resolved [lrange $resolved 0 end-1]
    }
    lappend resolved [format "# clocks at %.4g MHz" [expr {1000.0 / $::env(PERIOD)}]]
    set skip 1
    continue
  }
  set line [string map [list {$::env(PERIOD)} $::env(PERIOD)] $line]
  if {[regexp {\[at_mean_arrival (\S+)\]} $line call clock]} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      error "$sdc: [llength $chosen] reference registers for $clock"
    }
    set pin [string range [lindex $chosen 0] [string length $clock,] end]
    lappend resolved "# the $clock register nearest the mean arrival at the slow, typical and fast corners of the final layout"
    set line [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $line]
    puts "$clock reference register $pin"
  }
  lappend resolved $line
}
foreach line $resolved {
  if {![regexp {^\s*#} $line] && [regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::|::env\(} $line]} {
    error "$sdc: '$line' is left in the hand-off constraints"
  }
}

set file [open $::env(HANDOFF_SDC) w]
puts $file [string trimleft [join $resolved "\n"] "\n"]
close $file
puts "session complete"
