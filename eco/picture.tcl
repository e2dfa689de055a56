read_db $::env(OUT)/final.odb

# the part of the top that the ECO changed: the two nets routed again, highlighted, over the other
# signal routing and the cells, with the partition u_tile3 below
set ::picture $::env(PICTURE)
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net {net7496 net7510} {
    select -type Net -name $net -highlight 0
  }
  foreach inst {eco_antenna_diode_0 eco_antenna_diode_1} {
    select -type Inst -name $inst -highlight 1
  }
  save_image -area {2040 720 3020 1020} -width 980 $::picture.nets.png
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible true
  save_image -area {2940 738 3000 758} -width 900 $::picture.diodes.png
} false
