# ============================================================================
# topmetal_tracks.tcl  TopMetal1 tracks at the wire pitch for detailed routing
# ============================================================================

# The kit gives TopMetal1 a pitch of 2.28 um, but a wire of the minimum width
# (1.64 um) needs 1.64 um of space, so two neighbouring tracks of that grid
# cannot both hold a wire. The detailed router then lays TopMetal1 on every
# second track at best: over SRAM bank 3 its wires stood 4.56 um apart, and
# the 78 violations that run 054's detailed route left after twenty
# iterations all lay there (x 3,700 to 3,900 um, y 570 to 780 um), shorts and
# spacing on Metal4, Metal5 and TopMetal1 among nets that cross the bank and
# zigzag between TopMetal1 and Metal5 for want of a free track.
#
# Tracks at width plus spacing (3.28 um) let every track hold a wire, which
# gives the detailed router 2.2 wires per 7.2 um gcell where the kit's grid
# gave it 1.6. Global routing keeps the kit's grid, which counts three tracks
# per gcell (route_capacity.tcl), so the global-route stage is unchanged.
set layer [[ord::get_db_tech] findLayer TopMetal1]
set grid [[ord::get_db_block] findTrackGrid $layer]
if {$grid ne "NULL"} {
  odb::dbTrackGrid_destroy $grid
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
