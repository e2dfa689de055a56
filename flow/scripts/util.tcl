proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc std_cell_area {} {
  set area 0
  foreach inst [std_cells] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([ord::microns_to_dbu 1], 2)}]
}

proc scan_twin {master_name} {
  return [string map {sg13g2_dfrbp sg13g2_sdfrbp} $master_name]
}

proc scan_area_growth {} {
  set db [ord::get_db]
  set growth 0
  foreach inst [std_cells] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL" && $twin ne $master} {
      set growth [expr {$growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$growth / pow([ord::microns_to_dbu 1], 2)}]
}

proc save_stage {name} {
  write_db $::env(OUT)/$name.odb
}

proc check_supplies {{placed 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}[expr {$placed ? "" : "-floorplanning"}]} message]} {
      puts $message
      incr open
    }
  }
  if {$open > 0} {
    error "$open supply connections are open"
  }
}

# standard-cell area over the rows, which leave out macros, their keep-outs and the areas kept for
# buffers
proc utilization {} {
  set blocked 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
      set area [$blockage getBBox]
      set dx [expr {min([$box xMax], [$area xMax]) - max([$box xMin], [$area xMin])}]
      set dy [expr {min([$box yMax], [$area yMax]) - max([$box yMin], [$area yMin])}]
      if {$dx > 0 && $dy > 0} {
        set blocked [expr {$blocked + double($dx) * $dy}]
      }
    }
  }
  set blocked [expr {$blocked / pow([ord::microns_to_dbu 1], 2)}]
  return [expr {100.0 * [std_cell_area] / ([row_area] - $blocked)}]
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy]}]
  }
  return [expr {$area / pow([ord::microns_to_dbu 1], 2)}]
}

# ports in the given order, evenly spaced along the north or south edge between two x positions in um
proc spread_pins {ports edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : [ord::dbu_to_microns [$die yMin]]}]
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    set x [expr {round(($from + ($index + 0.5) * $step) / $::env(TRACK_PITCH_X)) * $::env(TRACK_PITCH_X)}]
    place_pin -pin_name [get_name $port] -layer $layer -location [list $x $y] -force_to_die_boundary -placed_status
    incr index
  }
}

# check_setup also lists pins of hardened blocks that a set_max_delay bounds, which report_checks times
proc check_constraints {} {
  tee -quiet -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
  set open {}
  foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {$pins eq ""} {
      set pins [get_ports -quiet $name]
    }
    tee -quiet -variable timed "report_checks -to [list $pins] -format end"
    if {![string match "*group*" $timed]} {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    puts "unconstrained endpoints:\n  [join [lrange $open 0 19] "\n  "]"
    error "the design has [llength $open] unconstrained endpoints"
  }
}

# macros fixed inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus], not fixed"
      incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr illegal
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr illegal
    }
    foreach other $macros {
      set next [$other getBBox]
      if {[string compare $name [$other getName]] < 0
          && min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin])
          && min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
        puts "macro $name overlaps [$other getName]"
        incr illegal
      }
    }
  }
  if {$illegal > 0} {
    error "$illegal macro placement faults"
  }
}

# Extracts the saved database of a stage in a session of its own (flow/scripts/extract.tcl), so
# that this session keeps the router's patches, and writes NAME.spef, NAME_slow.spef and NAME_fast.spef.
proc extract_stage {name} {
  set ::env(EXTRACT_DB) $::env(OUT)/$name.odb
  set ::env(EXTRACT_BASE) $::env(OUT)/$name
  set log $::env(OUT)/logs/${name}_extract.log
  if {[catch {exec $::env(OPENROAD) -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/extract.tcl >& $log} message]} {
    error "extraction of $name.odb failed, see $log: $message"
  }
}

# the corners' extracted parasitics of a stage; for the repair rounds, the slow corner with the fill's
# rise (REPAIR_CAP_RISE)
proc read_extracted {name {purpose timing}} {
  set files [dict create slow ${name}_slow.spef fast ${name}_fast.spef]
  if {$purpose eq "repair"} {
    dict set files slow ${name}_slow_repair.spef
  }
  dict for {corner file} $files {
    read_spef -corner $corner $::env(OUT)/$file
  }
}

# A clock's trunk nets are those above its leaves: their loads are only buffers, inverters, the lane
# clock mux or partition clock pins.
proc clock_trunk_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no clock port $port"
  }
  set pending [list [$bterm getNet]]
  set trunks {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|mux2)_} [$master getName]]} {
        set leaf 1
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Clock trunks take double spacing on every routing layer.
proc clock_trunk_rule {ports} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {*2} -width {*1}
  }
  set rule [$block findNonDefaultRule clock_trunk]
  foreach port $ports {
    set trunks [clock_trunk_nets $port]
    foreach net $trunks {
      $net setNonDefaultRule $rule
    }
    puts "$port: [llength $trunks] trunk nets with double spacing"
  }
}

# a net and the nets that buffers, or the hold gate of a stub, drive from it, which carry the same value
proc net_copies {net} {
  set found [list $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # a net whose only load is a hold gate is a stub, and the ECO reads past the gate (eco/map_spares.py)
  set stub [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
                  && [string match sg13g2_dlygate* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  foreach iterm $loads {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && !($stub && [string match sg13g2_dlygate* $master])} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0} {
        lappend found {*}[net_copies [$output getNet]]
      }
    }
  }
  return $found
}

# The max_capacitance of a cell's output pin in the first slow Liberty file, read once per cell.
proc liberty_max_capacitance {cell pin} {
  if {![info exists ::liberty_max_cap]} {
    set file [lindex [env_list SLOW_LIB_FILES] 0]
    set stream [open $file]
    set current_cell ""
    set current_pin ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set current_cell $name
        set current_pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set current_pin $name
      } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $current_pin ne ""} {
        set ::liberty_max_cap($current_cell/$current_pin) $value
      }
    }
    close $stream
  }
  if {![info exists ::liberty_max_cap($cell/$pin)]} {
    error "no max_capacitance for $cell/$pin in [lindex [env_list SLOW_LIB_FILES] 0]"
  }
  return $::liberty_max_cap($cell/$pin)
}

# The planned metal-only ECO taps the outputs of ECO_TAP_REGISTERS and adds wire that it cannot
# drive harder, so the repair keeps ECO_TAP_LOAD free under the capacitance limit of each copy's
# driver. A set_load would stand in for the net's own wire, which the repair would then no longer
# see (signoff-27: line_role's net read 0.15 pF against 0.34 pF of wire). Returns the nets newly
# limited.
proc eco_tap_loads {} {
  if {[env_list ECO_TAP_LOAD] eq ""} {
    return 0
  }
  set registers [env_list ECO_TAP_REGISTERS]
  set matched {}
  set loaded 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach register $registers {
      if {[string first "$register\$" $name] != 0} {
        continue
      }
      lappend matched $register
      foreach net [net_copies [[$inst findITerm Q] getNet]] {
        if {![info exists ::eco_tap_loaded([$net getName])]} {
          set ::eco_tap_loaded([$net getName]) 1
          set driver [$net getFirstOutput]
          set limit [liberty_max_capacitance [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]]
          set_max_capacitance [expr {$limit - $::env(ECO_TAP_LOAD)}] \
            [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
          incr loaded
        }
      }
    }
  }
  foreach register $registers {
    if {[lsearch -exact $matched $register] < 0} {
      error "no register $register for the ECO's taps"
    }
  }
  return $loaded
}

# the ECO's planned loads, on top of the SDC
proc design_limits {} {
  array unset ::eco_tap_loaded
  set loaded [eco_tap_loads]
  if {$loaded > 0} {
    puts "ECO tap headroom of $::env(ECO_TAP_LOAD) pF on $loaded nets"
  }
}

# Each partition input of PARTITION_FEED_PINS gets a buffer of its own at the partition's edge, so
# that a bit shared by the four partitions reaches them as one trunk and four short branches,
# whatever the repair later does to the trunk. Returns the buffers.
proc partition_feeds {} {
  set patterns [env_list PARTITION_FEED_PINS]
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "mbf_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      # The timer names a bus bit as the database does, u_tile0/align_beat[0]: with its brackets
      # escaped the name is that of a scalar port, which the partition does not have.
      set load [get_pins -quiet [$inst getName]/$pin]
      if {[llength $load] != 1 || [sta::sta_to_db_pin $load] ne $iterm} {
        error "no pin [$inst getName]/$pin for a partition feed"
      }
      lassign [$iterm getAvgXY] found x y
      set index [llength $buffers]
      set buffer [insert_buffer -load_pins $load -buffer_cell $::env(PARTITION_FEED_BUFFER) \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name partition_feed_$index -net_name partition_feed_net_$index]
      # The repair of timing-driven global placement and repair_timing take out buffers whose nets
      # they may change, so the branch to the pin is kept as it is. The buffer stays free: a
      # dont_touch buffer stops repair_design on the trunk that it loads (RSZ-3006).
      [$iterm getNet] setDoNotTouch 1
      lappend buffers [sta::sta_to_db_inst $buffer]
    }
  }
  return $buffers
}
