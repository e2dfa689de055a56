source $::env(FLOW_SCRIPTS)/util.tcl
set input_db $::env(OUT)/final.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/open.tcl
read_extracted final
set_propagated_clock [all_clocks]

proc read_text {name} {
  if {![file exists $name]} {
    return ""
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# register clock pins by clock, with their latency at one corner
proc clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      dict lappend found [get_name $clock] $pin
    }
  }
  return $found
}

# late arrivals come from the slow corner and early ones from the fast corner
proc latency_line {clock pins side} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_${side}_rise]
    if {$arrival ne "" && $arrival < 1e10} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  puts [format "%-9s %-5s %5d registers  insertion %.3f to %.3f ns, mean %.3f ns  skew %.3f ns" \
    $clock $corner [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

proc route_report {} {
  puts "$::env(DESIGN_NAME) after detailed routing, parasitics extracted and scaled to the corners as sign-off scales them, 5% derate"
  set block [ord::get_db_block]
  set die [$block getDieArea]
  puts [format "die: %.2f x %.2f um, %.0f um2" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
  set cells 0
  foreach inst [std_cells] {
    if {![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts "placed cells, fill excluded: $cells"
  puts [format "utilization: %.1f%%" [utilization]]

  puts "\ntiming"
  foreach corner {slow fast} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts [format "%-5s %-5s WNS %7.3f ns  TNS %8.3f ns" $corner $check \
        [sta::worst_slack -scene $corner -$side] [sta::total_negative_slack -scene $corner -$side]]
    }
  }

  puts "\nglobal route"
  foreach line [split [read_text $::env(OUT)/logs/global_route.log] "\n"] {
    if {[regexp {^Total\s+\d+} $line]} {
      puts $line
    }
  }
  set markers [regexp -all -line {^violation type} [read_text $::env(OUT)/reports/route_drc.rpt]]
  puts "detailed route: $markers violations"

  puts "\nclock insertion and skew at the register clock pins"
  dict for {clock pins} [clock_pins] {
    foreach side {max min} {
      latency_line $clock $pins $side
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CORE_CLK LCLK A_CLK}} {
          set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          puts [format "clock pin %-40s slow %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
      }
    }
  }

  puts ""
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

tee -file $::env(OUT)/reports/route.rpt route_report
