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
#
# The upright tracks are laid gap by gap between the supply stripes: the
# first and last track of a gap stand one spacing and half a wire from the
# stripes' edges, and the rest share the gap evenly. One grid from the
# die's edge put a track 1.44 um from a 2.2 um stripe in run 057, where the
# router laid a wire that TM1.b fails. The two tracks beside a stripe are
# 7.12 um apart, so every 7.2 um gcell keeps a track, which track assignment
# needs for a guide there (DRT-0406 stopped run 059 when a gap's tracks ran
# out short of its far edge).

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set layer [$tech findLayer TopMetal1]
set dbu [$tech getDbUnitsPerMicron]
set pitch [expr {round(3.28 * $dbu)}]
set half_wire [expr {round(0.82 * $dbu)}]
set spacing [expr {round(1.64 * $dbu)}]
set die [$block getDieArea]

# Every TopMetal1 shape of a supply net blocks its x range over the whole
# height, so a short shape costs tracks rather than leaving one beside it.
set blocked {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend blocked [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set blocked [lsort -integer -index 0 $blocked]

# Gaps between the merged blocked ranges. At the die's edges a track keeps
# its wire inside the die with one spacing to spare.
set gaps {}
set reach [$die xMin]
foreach range $blocked {
  lassign $range x1 x2
  if {$x1 > $reach} {
    lappend gaps [list $reach $x1]
  }
  set reach [expr {max($reach, $x2)}]
}
lappend gaps [list $reach [$die xMax]]

set grid [$block findTrackGrid $layer]
if {$grid ne "NULL"} {
  odb::dbTrackGrid_destroy $grid
}
set grid [odb::dbTrackGrid_create $block $layer]
set tracks 0
foreach gap $gaps {
  lassign $gap x1 x2
  set first [expr {$x1 + $spacing + $half_wire}]
  set last [expr {$x2 - $spacing - $half_wire}]
  if {$last < $first} {
    continue
  }
  set count [expr {($last - $first) / $pitch + 1}]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) / 5 * 5 : $pitch}]
  $grid addGridPatternX $first $count $step
  incr tracks $count
}
set y_first [expr {[$die yMin] + round(1.64 * $dbu)}]
$grid addGridPatternY $y_first [expr {([$die yMax] - $y_first) / $pitch + 1}] $pitch
puts "TopMetal1 tracks: $tracks upright in [llength $gaps] gaps beside [llength $blocked] supply shapes"
