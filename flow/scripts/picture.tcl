set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set name [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : "place"}]
read_db $::env(OUT)/$stage.odb

# layout view, at most 768 pixels on its longer side, with the names of macros and partitions, and
# the signal routing once routed
set die [[ord::get_db_block] getDieArea]
set ::resolution [expr {[ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]] / 768.0}]
set ::routed [expr {$stage ne "place"}]
set ::picture $::env(OUT)/reports/$name.png
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::routed} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  gui::fit
  save_image -resolution $::resolution $::picture
} false
