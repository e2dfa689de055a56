source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/patched.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl

# the changed nets' wiring from the scratch routing, statement by statement, through the wire encoder
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set channel [open $::env(OUT)/repaired.def]
set text [read $channel]
close $channel
set section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set routed 0
foreach entry [split [string map {"\n    - " "\x01"} $section] "\x01"] {
  set words [regexp -all -inline {\S+} $entry]
  if {[lindex $words 0] eq "NETS"} {
    continue
  }
  set net [$block findNet [lindex $words 0]]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} [lindex $words 0]]]
  }
  if {$net eq "NULL"} {
    error "repaired.def: [lindex $words 0] is no net of the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set start [lsearch -exact $words ROUTED]
  if {$start < 0} {
    error "repaired.def: [lindex $words 0] has no routing"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index [expr {$start + 1}]
  set x ""
  set y ""
  while {$index < [llength $words]} {
    set word [lindex $words $index]
    if {$word eq ";"} {
      break
    } elseif {$word eq "NEW"} {
      incr index
      continue
    }
    set layer [$tech findLayer $word]
    if {$layer eq "NULL"} {
      error "repaired.def: unparsed routing at '$word' in [$net getName]"
    }
    $encoder newPath $layer ROUTED
    incr index
    if {[lindex $words $index] eq "TAPER"} {
      incr index
    }
    while {$index < [llength $words] && [lindex $words $index] ni {NEW ;}} {
      set word [lindex $words $index]
      if {$word eq "("} {
        set close [lsearch -start $index -exact $words ")"]
        set point [lrange $words [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $point 0] ne "*"} {
          set x [lindex $point 0]
        }
        if {[lindex $point 1] ne "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] == 3} {
          $encoder addPoint $x $y [lindex $point 2]
        } else {
          $encoder addPoint $x $y
        }
        set index [expr {$close + 1}]
      } elseif {$word eq "RECT"} {
        $encoder addRect {*}[lrange $words [expr {$index + 2}] [expr {$index + 5}]]
        set index [expr {$index + 7}]
      } elseif {[$tech findVia $word] ne "NULL"} {
        $encoder addTechVia [$tech findVia $word]
        incr index
      } else {
        error "repaired.def: unparsed routing at '$word' in [$net getName]"
      }
    }
  }
  $encoder end
  incr routed
}
puts "wires of $routed changed nets read from the scratch routing"

# the base's metal fill taken out near the new wires and vias and put back around them (Design plan, Fill)
source $::env(FLOW_SCRIPTS)/fill_keepouts.tcl
set fill_work $::env(OUT)/fill
file mkdir $fill_work
write_fill_keepouts $fill_work/keepouts.txt
write_def $fill_work/spliced.def
set log $::env(OUT)/logs/fill.log
if {[catch {
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $::env(PLATFORM_DIR)/sg13g2.lyt \
    --output $fill_work/klayout.lyt --lef-files {*}$::env(ROUTE_LEFS) --reference-dir $fill_work \
    --map-files $::env(PLATFORM_DIR)/sg13g2.map >& $log
  exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$fill_work/spliced.def \
    -rd in_files=$::env(GDS_SOURCES) -rd seal_file= -rd device_fill= -rd out_file=$fill_work/spliced.gds \
    -rd tech_file=$fill_work/klayout.lyt -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
    -r $::env(PROJECT_ROOT)/scripts/stream_gds.py >>& $log
  exec klayout -b -rd design_name=$::env(DESIGN_NAME) -rd in_gds=$fill_work/spliced.gds -rd in_def=$fill_work/spliced.def \
    -rd tech_file=$fill_work/klayout.lyt -rd layer_map=$::env(PLATFORM_DIR)/sg13g2.map \
    -rd keepouts=$fill_work/keepouts.txt -rd eco_base=$::env(START_GDS) -rd out_removed=$fill_work/removed.txt \
    -rd out_metal=$fill_work/metal.txt -rd out_device= -rd out_obstructions= -rd out_report= \
    -r $::env(PROJECT_ROOT)/scripts/fill.py >>& $log
} message]} {
  error "the fill around the new wires failed, see $log: $message"
}
apply_fill $fill_work/metal.txt $fill_work/removed.txt
set_propagated_clock [all_clocks]
set reports $::env(OUT)/reports

# clock nets, which the wiring check holds unchanged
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

# antennas, with the partition's pins carrying their antenna data
check_antennas -report_file $reports/antenna_final.rpt
set channel [open $reports/antenna_final.rpt]
set text [read $channel]
close $channel
set open {}
set net ""
foreach line [split $text "\n"] {
  if {[regexp {^Net: (\S+)} $line -> net]} {
  } elseif {[string match "*(VIOLATED)*" $line]} {
    lappend open $net
  }
}
set open [lsort -unique $open]

check_placement -verbose
check_supplies
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v
extract_stage final
read_extracted final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {[llength $open] > 0} {
  error "nets break the antenna rule: $open"
}
puts "ECO finished: no net breaks the antenna rule"
