# ----------------------------------------------------------------------
# tracks.tcl    Top-level routing tracks
# ----------------------------------------------------------------------

# Metal1, Metal2, Metal3 and Metal5 follow the site width and row pitch, so that every cell pin lies on a track
foreach layer {Metal1 Metal2 Metal3 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# The quarters sit 15 um into their slots, 0.12 um off the site grid, so vertical Metal4
# tracks are shifted to run straight into their hit pins
make_tracks Metal4 -x_offset 0.12 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
