# signal tracks on the cell grid
# the platform's tracks miss the 0.48 um site and the 0.42 um row pitch, which slows the router
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
