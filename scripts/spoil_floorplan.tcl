# ============================================================================
# spoil_floorplan.tcl  Bad input for the floorplan check
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_db $::env(SPOIL_IN)
set block [ord::get_db_block]

# Bank 0 mirrored to face north
set bank [lindex [macros_of $::bank_master] 0]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus LOCKED

# A group A pin moved to the east half of the north edge
set die [$block getDieArea]
foreach bpin [[$block findBTerm pga_in_tvalid] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    set x [expr {[$die xMax] - 100000}]
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  }
}

# A scheduler pin moved below bank 7
set bank [lindex [macros_of $::bank_master] 7]
set bank_box [$bank getBBox]
foreach bpin [[$block findBTerm "sch_q_ready\[0\]"] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    set x [expr {([$bank_box xMin] + [$bank_box xMax]) / 2}]
    odb::dbBox_create $bpin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
  }
}

write_db $::env(SPOIL_OUT)
