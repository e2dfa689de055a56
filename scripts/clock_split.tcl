# CORE_CLK late arrival by partition registers, top registers and bank clock pins, on the netlists and
# extractions that the hand-off's clock report reads
foreach name {HANDOFF_CORNER HANDOFF_TOP HANDOFF_TILE} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach folder [list $::env(HANDOFF_TOP) $::env(HANDOFF_TILE)] {
  if {![file isfile $folder/final.v]} {
    error "$folder holds no final netlist"
  }
}
source scripts/handoff_design.tcl

set groups [dict create partition {} top {} bank {}]
foreach pin [all_registers -clock [get_clocks CORE_CLK] -clock_pins -edge_triggered] {
  if {[get_full_name [get_property $pin clocks]] ne "CORE_CLK"} {
    continue
  }
  set name [get_full_name $pin]
  if {[string match u_tile* $name]} {
    set group partition
  } elseif {[string match *.u_sram/* $name]} {
    set group bank
  } else {
    set group top
  }
  dict lappend groups $group [list [get_property $pin arrival_max_rise] $name]
}
dict for {group pins} $groups {
  if {![llength $pins]} {
    error "no CORE_CLK sink among the $group pins"
  }
  set sorted [lsort -real -index 0 $pins]
  puts [format "%-9s %5d pins, %.3f to %.3f ns, earliest %s, latest %s" $group [llength $pins] \
    [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
}
puts "session complete"
