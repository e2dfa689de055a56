set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_FOLDER)
set sdc $::env(HANDOFF_SDC)
set sdc_name [file tail $sdc]
set platform $::env(PLATFORM_DIR)
set status 0

# the handed-over netlist on the slow corner, the partition by its handed-over view
foreach library {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} {
  read_liberty $platform/lib/$library.lib
}
if {$level eq "mbf_cluster"} {
  read_liberty $folder/../mbf_tile/mbf_tile_slow.lib
}
read_verilog $folder/$level.v
link_design $level

# The handed-over constraints must stand alone and match every object they name, so any file that
# they source stops the read.
rename source source_outside
proc source {args} {
  error "the constraints source $args"
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
rename source {}
rename source_outside source
puts -nonewline $messages
if {$failed} {
  puts $error
}
if {$failed || [regexp {(Error|not found|no valid objects)} $messages]} {
  puts "FAIL $sdc_name does not read cleanly on $level.v"
  set status 1
} else {
  puts "$sdc_name reads on $level.v, every object found"
}

# the grade's period on every functional clock
if {$mode eq "func" && !$failed} {
  foreach clock [all_clocks] {
    set period [format %g [get_property $clock period]]
    if {abs($period - $::env(HANDOFF_PERIOD)) > 1e-4} {
      puts "FAIL $sdc_name: [get_name $clock] has a period of $period ns, not $::env(HANDOFF_PERIOD) ns"
      set status 1
    }
  }
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] 1
}
if {$mode eq "shift"} {
  puts "session complete"
  exit $status
}

# every signal pin of the Liberty in each timing arc, but the inputs that the views hold constant
set static {scan_en test_mode VDD VSS}
foreach corner {slow typ fast} {
  read_liberty $folder/${level}_$corner.lib
  set cell [get_lib_cells ${level}_$corner/$level]
  set timed {}
  foreach arcs [$cell timing_arc_sets] {
    foreach port [list [$arcs from] [$arcs to]] {
      if {$port ne "NULL"} {
        dict set timed [get_name $port] 1
      }
    }
  }
  set names {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend names [get_name [$members next]]
      }
      $members finish
    } else {
      lappend names [get_name $port]
    }
  }
  $iterator finish
  set untimed [lmap name $names {expr {[dict exists $timed $name] || $name in $static ? [continue] : $name}}]
  if {[llength $untimed] > 0} {
    puts "FAIL ${level}_$corner.lib: [llength $untimed] pins in no timing arc ([lrange $untimed 0 11] ...)"
    set status 1
  }
  set signals [lmap name $names {expr {$name in {VDD VSS} ? [continue] : $name}}]
  if {[lsort $signals] ne [lsort [dict keys $ports]]} {
    puts "FAIL ${level}_$corner.lib: its pins are not the ports of $level.v"
    set status 1
  }
}

# the abstract's pins against the netlist's ports
set file [open $folder/$level.lef]
set pins {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin] && $pin ni {VDD VSS}} {
    lappend pins $pin
  }
}
close $file
if {[lsort $pins] ne [lsort [dict keys $ports]]} {
  puts "FAIL $level.lef: its pins are not the ports of $level.v"
  set status 1
}
puts "[dict size $ports] ports in $level.v, $level.lef and the Liberty of each corner"
puts "session complete"
exit $status
