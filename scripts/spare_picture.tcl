# the spare cells of a placed or routed level, highlighted over its cells
read_db $::env(SPARE_DB)
set die [[ord::get_db_block] getDieArea]
set ::resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / 1200.0}]
set ::spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend ::spares [$inst getName]
  }
}
set ::picture $::env(SPARE_PICTURE)
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::spares {
    select -type Inst -name $name -highlight 1
  }
  gui::fit
  save_image -resolution $::resolution $::picture
} false
