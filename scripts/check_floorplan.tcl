# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ============================================================================

source [file dirname [info script]]/../flow/scripts/setup.tcl

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set start_utilization  52.0
set start_tolerance    1.5
set placed_ceiling     62.0
set band_ceiling       68.0
set halo_pins          40.0
set halo_sides         20.0
set scan_flank         300.0
set west_chains        {0 1 4 5}
set top_layer          TopMetal1
set lowest_layer       Metal1

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set middle  [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$width > 0.001 && $height > 0.001 ? $width * $height : 0.0}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set banks [macros_of $::bank_master]
set links [macros_of $::link_master]
set per_row [expr {[llength $banks] / 2}]
set macros [concat $banks $links]
set grid [$tech getManufacturingGrid]

foreach inst $macros {
  set name [$inst getName]
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {$x1 < $core_lx || $y1 < $core_ly || $x2 > $core_ux || $y2 > $core_uy} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap_area [box_microns [$inst getBBox]] [box_microns [$other getBBox]]] > 0} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Row N faces south in R0, row S faces north in MX, link RAMs face south
set bank_rows [lsort -real [lmap inst $banks {microns [[$inst getBBox] yMin]}]]
set north_y [lindex $bank_rows end]
set south_y [lindex $bank_rows 0]
foreach inst $banks {
  set index [lsearch -exact $banks $inst]
  set y [microns [[$inst getBBox] yMin]]
  set expected [expr {$index < $per_row ? "R0" : "MX"}]
  set row_y [expr {$index < $per_row ? $north_y : $south_y}]
  if {[$inst getOrient] ne $expected || abs($y - $row_y) > 0.01} {
    fail "bank $index is [$inst getOrient] at y $y, expected $expected at y $row_y"
  }
}
set spine_ly [expr {$south_y + [microns [[[lindex $banks end] getBBox] getDY]]}]
foreach inst $links {
  set box [$inst getBBox]
  set in_north [expr {abs([microns [$box yMin]] - $north_y) < 0.01}]
  set in_south [expr {abs([microns [$box yMax]] - $spine_ly) < 0.01}]
  if {!($in_north && [$inst getOrient] eq "R0") && !($in_south && [$inst getOrient] eq "MX")} {
    fail "link RAM [$inst getName] is [$inst getOrient] off the pin edge of both rows"
  }
}
if {$north_y <= $south_y} {
  fail "row N does not lie north of row S"
}
pass "[llength $macros] macros placed, fixed and oriented"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell may enter the keep-out of a macro: 40 um on its pin edge
# and 20 um on the others.
set keep_outs {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
  set pins_north [expr {[$inst getOrient] eq "MX"}]
  lappend keep_outs [list [$inst getName] \
    [expr {$x1 - $halo_sides}] [expr {$y1 - ($pins_north ? $halo_sides : $halo_pins)}] \
    [expr {$x2 + $halo_sides}] [expr {$y2 + ($pins_north ? $halo_pins : $halo_sides)}]]
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend cells $inst
}

set intruders 0
foreach inst $cells {
  set box [box_microns [$inst getBBox]]
  foreach keep_out $keep_outs {
    if {[overlap_area $box [lrange $keep_out 1 4]] > 0} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the keep-out of [lindex $keep_out 0]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs of $halo_pins um on pin edges and $halo_sides um elsewhere are empty"
} else {
  fail "$intruders cells in macro keep-outs"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Bands from north to south, bounded by the bank rows
set bank_height [microns [[[lindex $banks 0] getBBox] getDY]]
set bands [list \
  north  [expr {$north_y + $bank_height}] $core_uy \
  row_n  $north_y [expr {$north_y + $bank_height}] \
  spine  [expr {$south_y + $bank_height}] $north_y \
  row_s  $south_y [expr {$south_y + $bank_height}] \
  south  $core_ly $south_y]

set width [expr {$core_ux - $core_lx}]
set total_cells 0.0
set total_free 0.0
foreach {band y1 y2} $bands {
  set free [expr {$width * ($y2 - $y1)}]
  foreach inst $macros {
    set free [expr {$free - [overlap_area [box_microns [$inst getBBox]] [list $core_lx $y1 $core_ux $y2]]}]
  }
  set area($band) 0.0
  set free_area($band) $free
  set total_free [expr {$total_free + $free}]
}
foreach inst $cells {
  set box [$inst getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set total_cells [expr {$total_cells + $cell_area}]
  foreach {band y1 y2} $bands {
    if {$y >= $y1 && $y < $y2} {
      set area($band) [expr {$area($band) + $cell_area}]
      break
    }
  }
}

set overall [expr {100.0 * $total_cells / $total_free}]
puts [format "     %-8s %12s %12s %8s" band cells_um2 free_um2 util_pct]
foreach {band y1 y2} $bands {
  set util [expr {100.0 * $area($band) / $free_area($band)}]
  puts [format "     %-8s %12.0f %12.0f %8.1f" $band $area($band) $free_area($band) $util]
  if {$util > $band_ceiling} {
    fail [format "band %s is %.1f%% dense, above %.1f%%" $band $util $band_ceiling]
  }
}
puts [format "     %-8s %12.0f %12.0f %8.1f" all $total_cells $total_free $overall]
if {$overall > $placed_ceiling} {
  fail [format "placed utilization %.1f%% is above %.1f%%" $overall $placed_ceiling]
}

# The starting figure comes from the floorplan database, before placement
# adds port buffers, repair buffers and the scan wiring's buffers.
if {[info exists ::env(CHECK_START_ODB)]} {
  set start [odb::dbDatabase_create]
  odb::read_db $start $::env(CHECK_START_ODB)
  set start_area 0.0
  foreach inst [[[$start getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set start_util [expr {100.0 * $start_area / $total_free}]
  if {abs($start_util - $start_utilization) > $start_tolerance} {
    fail [format "starting utilization %.1f%% is not %.1f%%" $start_util $start_utilization]
  } else {
    pass [format "starting utilization %.1f%%" $start_util]
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [lindex [$bpin getBoxes] 0]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                 [[$box getTechLayer] getName]]
  }
  return ""
}

set die_lx [microns [$die xMin]]
set die_ux [microns [$die xMax]]
set die_ly [microns [$die yMin]]
set die_uy [microns [$die yMax]]
set misplaced 0

# Pins keep clear of any macro nearer their edge than the south band and a
# row of SRAM pins' keep-out
set pin_clearance 100.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fail "supply pin $name is on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  lassign $place x y layer
  set north [expr {abs($y - $die_uy) < 1.0}]
  set south [expr {abs($y - $die_ly) < 1.0}]
  if {[regexp {^(pga_|clk_pga$|rst_pga_n$)} $name]} {
    set good [expr {$north && $x < $middle}]
  } elseif {[regexp {^(pgb_|clk_pgb$|rst_pgb_n$)} $name]} {
    set good [expr {$north && $x > $middle}]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} {
    if {$chain in $west_chains} {
      set good [expr {$south && $x < $die_lx + $scan_flank}]
    } else {
      set good [expr {$south && $x > $die_ux - $scan_flank}]
    }
  } else {
    set good $south
  }
  if {!$good || $layer eq "TopMetal2"} {
    fail [format "pin %s at (%.1f, %.1f) on %s is on the wrong side" $name $x $y $layer]
    incr misplaced
  }

  # A macro close to the pin's edge forces the pin's wires sideways. The
  # core clock alone enters below link RAM 1, where its trunk starts on
  # TopMetal1 over the macro.
  if {$name eq "clk_core"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] macro_lx macro_ly macro_ux macro_uy
    set depth [expr {$south ? $macro_ly - $die_ly : ($north ? $die_uy - $macro_uy : 1e9)}]
    if {$x > $macro_lx && $x < $macro_ux && $depth < $pin_clearance} {
      fail [format "pin %s at (%.1f, %.1f) lies below %s, %.1f um from the edge" $name $x $y [$inst getName] $depth]
      incr misplaced
    }
  }
}
if {$misplaced == 0} {
  pass "every pin on its edge: group A west and group B east on the north edge, the rest south, none below a macro"
}

# ----------------------------------------------------------------------------
# Routing layers and supplies
# ----------------------------------------------------------------------------

set max_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set min_layer [$tech findRoutingLayer [$block getMinRoutingLayer]]
if {[$max_layer getName] ne $top_layer} {
  fail "signal routing ends on [$max_layer getName], not $top_layer"
} else {
  pass "signal layers [$min_layer getName] to [$max_layer getName]"
}

set forbidden 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr forbidden
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr forbidden
      }
    }
  }
}
if {$forbidden} {
  fail "$forbidden shapes on TopMetal2"
} else {
  pass "nothing on TopMetal2"
}

set floating 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists supply_pins($master)]} {
    set supply_pins($master) {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins($master) [$mterm getName] [$mterm getSigType]
      }
    }
  }
  foreach {pin type} $supply_pins($master) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr floating] <= 5} {
        fail "supply pin [$inst getName]/$pin is not on a $type net"
      }
    }
  }
}
if {$floating == 0} {
  pass "every supply pin is on its net"
}
# The grid's own shapes must form one piece on each net. Every cell's supply
# pins are checked by name above, which is quicker than tracing each cell.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message] || !$message} {
    fail "power grid of $net is not in one piece"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a net through buffers and inverters to the scan inputs and ports
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
      continue
    }
    set outputs {}
    set inputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        incr inputs
      } elseif {[$pin isOutputSignal]} {
        lappend outputs $pin
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && [$inst findITerm CLK] eq "NULL" && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend found {*}[scan_loads [[lindex $outputs 0] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set domain [chain_domain $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set wrong 0
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain branches or breaks after $length registers ($loads)"
      break
    }
    set next [lindex $loads 0]
    if {[string match "scan_out*" $next]} {
      set end $next
      break
    }
    incr length
    if {[register_domain $next] ne $domain} {
      incr wrong
    }
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  set chained [expr {$chained + $length}]
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain from scan_in\[$chain\] ends at '$end'"
  } elseif {$wrong} {
    fail "chain $chain holds $wrong registers outside $domain"
  } elseif {$last ne "" && [is_first_stage $last $domain]} {
    fail "chain $chain ends on [$last getName], the first stage of a synchroniser"
  } else {
    pass "chain $chain: $length registers of $domain"
  }
}

set registers 0
foreach inst [$block getInsts] {
  if {[is_scan_register $inst]} {
    incr registers
  }
}
if {$chained != $registers} {
  fail "chains hold $chained of $registers scan registers"
} else {
  pass "every one of $registers scan registers is on a chain"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
