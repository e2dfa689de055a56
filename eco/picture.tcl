read_db $::env(OUT)/final.odb
set block [ord::get_db_block]

# the nets that the ECO routed again, and the spares that it took
set channel [open $::env(OUT)/changed_nets.txt]
set nets [split [string trim [read $channel]] "\n"]
close $channel
set channel [open $::env(OUT)/reports/spares_used.tsv]
set spares {}
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  lappend spares [lindex [split $line "\t"] 1]
}
close $channel

# the area around the spares taken, in um
set xs {}
set ys {}
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
}
set margin 60
set ::area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set ::nets $nets
set ::spares $spares
set ::picture $::env(PICTURE)
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $::nets {
    select -type Net -name $net -highlight 0
  }
  foreach inst $::spares {
    select -type Inst -name $inst -highlight 1
  }
  save_image -area $::area -width 1000 $::picture
} false
