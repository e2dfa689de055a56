read_db $::env(OUT)/place.odb

# placement view, at most 512 pixels on its longer side
set die [[ord::get_db_block] getDieArea]
set ::resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / 512.0}]
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::resolution $::env(OUT)/reports/place.png
} false
