# The partition's abstract gains the antenna data of its pins, so that the top's check sees the
# gates behind them, and each data net that then breaks the rule gets a diode beside the failing
# gate, in the place of a filler. Clock nets are listed with their ratio and left as they are.
source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set reports $::env(OUT)/reports
file mkdir $reports

# antenna data of the annotated views
proc read_antenna_lef {file} {
  set db [ord::get_db]
  set tech [ord::get_db_tech]
  set channel [open $file]
  set master NULL
  set mterm NULL
  set entries 0
  foreach line [split [read $channel] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    if {$key eq "MACRO"} {
      set master [$db findMaster [lindex $words 1]]
      if {$master eq "NULL"} {
        error "$file: macro [lindex $words 1] is not in the design's libraries"
      }
    } elseif {$key eq "PIN" && $master ne "NULL"} {
      set mterm [$master findMTerm [lindex $words 1]]
      if {$mterm eq "NULL"} {
        error "$file: [$master getName] has no pin [lindex $words 1]"
      }
      if {[$mterm hasDefaultAntennaModel]} {
        error "$file: [$master getName]/[lindex $words 1] already carries antenna data"
      }
    } elseif {$key eq "ANTENNAMODEL" && $mterm ne "NULL"} {
      if {[lindex $words 1] ne "OXIDE1"} {
        error "$file: only the default oxide model is read, not '$line'"
      }
    } elseif {[string match ANTENNA* $key] && $mterm ne "NULL"} {
      set layer NULL
      if {[lindex $words 2] eq "LAYER"} {
        set layer [$tech findLayer [lindex $words 3]]
        if {$layer eq "NULL"} {
          error "$file: unknown layer in '$line'"
        }
      }
      set area [lindex $words 1]
      switch $key {
        ANTENNAGATEAREA {
          if {![$mterm hasDefaultAntennaModel]} {
            $mterm createDefaultAntennaModel
          }
          [$mterm getDefaultAntennaModel] addGateAreaEntry $area $layer
        }
        ANTENNADIFFAREA { $mterm addDiffAreaEntry $area $layer }
        ANTENNAPARTIALMETALAREA { $mterm addPartialMetalAreaEntry $area $layer }
        ANTENNAPARTIALCUTAREA { $mterm addPartialCutAreaEntry $area $layer }
        default { error "$file: unexpected '$line'" }
      }
      incr entries
    } elseif {$key eq "END" && $mterm ne "NULL" && [lindex $words 1] eq [$mterm getName]} {
      set mterm NULL
    }
  }
  close $channel
  if {$entries == 0} {
    error "$file carries no antenna data"
  }
  puts "antenna data: $entries entries from $file"
}
foreach lef $::env(ANTENNA_LEFS) {
  read_antenna_lef $lef
}

# violations: each failing net with its gate pins, ratios and the rules they break
proc violations {report} {
  check_antennas -report_file $report
  set channel [open $report]
  set found [dict create]
  set net ""
  set pin ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+\S+ (?:side )?area ratio:\s+(\S+)} $line -> ratio]} {
      set last $ratio
    } elseif {[regexp {\(VIOLATED\)} $line]} {
      if {![regexp {Required ratio:\s+(\S+) \(([^)]+)\) \(VIOLATED\)} $line -> limit kind]} {
        error "unparsed line in $report: $line"
      }
      dict lappend found $net [list $pin $last $limit $kind]
    }
  }
  close $channel
  return $found
}
set start [violations $reports/antenna_start.rpt]
puts "start: [dict size $start] nets break the antenna rule"

# clock nets, by type or by the clock network that timing traces
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set channel [open $reports/clock_nets.txt w]
puts $channel [join [lsort [dict keys $clock_nets]] "\n"]
close $channel

set repaired {}
set gates [dict create]
set listed [open $reports/antenna_clock_nets.txt w]
dict for {name items} $start {
  foreach item $items {
    lassign $item pin ratio limit kind
    puts "start: $name $pin ratio $ratio against $limit ($kind)"
  }
  if {[dict exists $clock_nets $name]} {
    puts $listed "$name [lindex $items 0 0] [lindex $items 0 1]"
    puts "start: $name is a clock net, listed and not repaired"
  } else {
    lappend repaired $name
    dict set gates $name [lsort -unique [lmap item $items {lindex $item 0}]]
  }
}
close $listed

# A diode takes three sites, so it goes in the place of the nearest filler of four or eight sites to
# the gate pin, and the sites left over get fillers again.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set site [[ord::get_db] findMaster sg13g2_fill_1]
set site_width [$site getWidth]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_fill_4 sg13g2_fill_8}} {
    lappend fillers $inst
  }
}
set removed {}
set added {}
set count 0
foreach name $repaired {
  set net [$block findNet $name]
  foreach pin [dict get $gates $name] {
    lassign [split $pin /] inst_name mterm_name
    set iterm [[$block findInst $inst_name] findITerm $mterm_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach filler $fillers {
      if {[lsearch -exact $removed [$filler getName]] >= 0} {
        continue
      }
      lassign [$filler getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $filler
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no filler left for a diode on $name"
    }
    lassign [$best getLocation] fx fy
    set orient [$best getOrient]
    set sites [expr {[[$best getMaster] getWidth] / $site_width}]
    lappend removed [$best getName]
    odb::dbInst_destroy $best

    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$count]
    $diode setOrient $orient
    $diode setLocation $fx $fy
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added [$diode getName]
    set gap [expr {$sites - 3}]
    set left [expr {$fx + 3 * $site_width}]
    foreach fill {8 4 2 1} {
      while {$gap >= $fill} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_$fill] eco_antenna_fill_${count}_$fill]
        $inst setOrient $orient
        $inst setLocation $left $fy
        $inst setPlacementStatus PLACED
        lappend added [$inst getName]
        set left [expr {$left + $fill * $site_width}]
        set gap [expr {$gap - $fill}]
      }
    }
    puts "diode [$diode getName] on $name beside $pin at [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy], [ord::dbu_to_microns $best_distance] um away, in the place of [lindex $removed end]"
    incr count
  }
}
global_connect
check_placement -verbose

set channel [open $reports/eco_cells.txt w]
puts $channel "added [join $added { }]"
puts $channel "removed [join $removed { }]"
puts $channel "repaired [join $repaired { }]"
close $channel
set channel [open $::env(OUT)/repaired.txt w]
puts $channel [join $repaired "\n"]
close $channel
write_db $::env(OUT)/placed.odb
write_def $::env(OUT)/placed.def
puts "antenna ECO: [llength $repaired] nets to repair with $count diodes, [llength $added] cells added, [llength $removed] fillers removed"
