# ============================================================================
# spoil_outline.tcl  Bad floorplan for the outline check
# ============================================================================

read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

# The core loses a fifth of its height, so that it is 5:1 and too dense
set core [$block getCoreArea]
set height [expr {[$core yMax] - [$core yMin]}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $height / 5}]]

write_db $::env(SPOIL_OUT)
