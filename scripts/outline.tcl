# ============================================================================
# outline.tcl  Starting utilization and core aspect ratio
# ============================================================================

source [file dirname [info script]]/checks_setup.tcl

# Frozen outline, and the placer's target density as the highest start
set die_width          4556.16
set die_height         1149.12
set core_width_frozen  4536.00
set core_height_frozen 1134.00
set highest_start      60.0
set aspect_ratio       4.0
set aspect_tolerance   1.0

# ----------------------------------------------------------------------------
# Synthesised netlist
# ----------------------------------------------------------------------------

# The synthesis database still holds the plain registers and the synthesis
# buffers, so its area is given for comparison only.
proc cell_area {block} {
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    incr count
  }
  set units [$block getDbUnitsPerMicron]
  return [list [expr {$area / $units / $units}] $count]
}

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db [require_file CHECK_SYNTH_ODB]
lassign [cell_area [[$synth_db getChip] getBlock]] synth_area synth_count

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

read_db [require_file CHECK_FLOORPLAN_ODB]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]

set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set macro_area [expr {$macro_area + [microns $width] * [microns $height]}]
  }
  incr macros
}
lassign [cell_area $block] cells_area cells_count

if {$cells_count == 0 || $macros == 0 || $core_area <= $macro_area} {
  fail "floorplan database holds $cells_count cells and $macros macros in a core of $core_area um2"
  finish "OUTLINE CHECK"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set free_area   [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cells_area / $free_area}]
item [expr {$utilization <= $highest_start}] \
  [format "utilization %.1f%% at the start (at most %.1f%%)  cells %.3f mm2 (%d)  free %.3f mm2 = core %.3f less %d macros %.3f  synthesis netlist %.3f mm2 (%d cells)" \
     $utilization $highest_start [expr {$cells_area / 1e6}] $cells_count \
     [expr {$free_area / 1e6}] [expr {$core_area / 1e6}] $macros [expr {$macro_area / 1e6}] \
     [expr {$synth_area / 1e6}] $synth_count]

set frozen [expr {abs([microns [$die dx]] - $die_width) < 0.005 && abs([microns [$die dy]] - $die_height) < 0.005
                  && abs($core_width - $core_width_frozen) < 0.005 && abs($core_height - $core_height_frozen) < 0.005}]
item $frozen [format "outline frozen  die %.2f x %.2f um (frozen %.2f x %.2f)  core %.2f x %.2f um (frozen %.2f x %.2f)" \
  [microns [$die dx]] [microns [$die dy]] $die_width $die_height \
  $core_width $core_height $core_width_frozen $core_height_frozen]

set ratio [expr {$core_width / $core_height}]
set deviation [expr {100.0 * abs($ratio / $aspect_ratio - 1.0)}]
item [expr {$deviation <= $aspect_tolerance}] \
  [format "outline core %.2f x %.2f um  ratio %.4f:1 (target %.1f:1 within %.1f%%, off by %.2f%%)  die %.2f x %.2f um" \
     $core_width $core_height $ratio $aspect_ratio $aspect_tolerance $deviation \
     [microns [$die dx]] [microns [$die dy]]]

finish "OUTLINE CHECK"
