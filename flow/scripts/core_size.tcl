# ============================================================================
# core_size.tcl  Core outline from the synthesised netlist
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

# The core is sized so that the standard cells fill 52% of the core less the
# macros, as they stand once the floorplan has removed the synthesis buffers,
# swapped every register for its scan twin and given each tied pin its own
# tie cell. The outline stays four times as long as it is high.
set block  [ord::get_db_block]
set db     [ord::get_db]
set plain  [$db findMaster sg13g2_dfrbpq_1]
set twin   [$db findMaster sg13g2_sdfrbpq_1]
set tie    [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set registers  0
set tied_pins  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[string match sg13g2_buf_* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    incr registers
  }
  if {$name in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            incr tied_pins
          }
        }
      }
    }
  }
}

set scan_area  [expr {$registers * ([master_area $twin] - [master_area $plain])}]
set tie_area   [expr {$tied_pins * [master_area $tie]}]
set start_area [expr {$cell_area + $scan_area + $tie_area}]
set core_area  [expr {$start_area / $::env(START_UTILIZATION) + $macro_area}]

# Rows of 3.78 um and sites of 0.48 um, with a margin of 21 sites and two rows
set row_height 3.78
set site_width 0.48
set rows       [expr {int(ceil(sqrt($core_area / 4.0) / $row_height))}]
set height     [expr {$rows * $row_height}]
set sites      [expr {int(ceil(4.0 * $height / $site_width))}]
set width      [expr {$sites * $site_width}]
set margin_x   [expr {21 * $site_width}]
set margin_y   [expr {2 * $row_height}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "core %.2f x %.2f um: cells %.0f um2 (scan %.0f, ties %.0f), macros %.0f um2" \
  $width $height $start_area $scan_area $tie_area $macro_area]
