# ============================================================================
# tracks.tcl  Routing tracks on the standard cell grid
# ============================================================================

# The platform swaps the pitches of the lower layers, so its tracks miss the
# cells' pins. Every layer up to Metal5 gets the site width in x and the
# Metal1 pitch in y. TopMetal2 belongs to the chip and gets no tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
