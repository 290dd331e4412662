# ============================================================================
# floorplan.tcl  SRAM rows, link RAMs, keep-outs and channel mouths
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Core and row grid
# ----------------------------------------------------------------------------

set core        [$block getCoreArea]
set core_lx     [microns [$core xMin]]
set core_ly     [microns [$core yMin]]
set core_ux     [microns [$core xMax]]
set core_uy     [microns [$core yMax]]
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

set halo_sides  $::env(BANK_HALO_SIDES)

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
}

# Hard keep-out around a macro, wider on the edge that carries its pins
proc keep_out {inst pin_edge} {
  set box [$inst getBBox]
  set pins  [dbu $::env(BANK_HALO_PINS)]
  set sides [dbu $::env(BANK_HALO_SIDES)]
  set south [expr {$pin_edge eq "south" ? $pins : $sides}]
  set north [expr {$pin_edge eq "north" ? $pins : $sides}]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {[$box xMin] - $sides}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $sides}] [expr {[$box yMax] + $north}]
}

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# Banks 0 to n/2-1 form row N and face south, the rest form row S, mirrored
# about x so that they face north. Both rows look into the spine. Each row
# holds its own link RAM at its centre (link RAM 0 serves banks 0-3), which
# leaves the spine free for logic. The link RAMs are taller than the banks
# and are aligned on the pin edge, so they reach 28 um into the outer bands.
set banks       [macros_of $::bank_master]
set links       [macros_of $::link_master]
set bank_count  [llength $banks]
if {$bank_count < 6 || $bank_count > 8 || $bank_count % 2} {
  error "expected 6 or 8 instances of $::bank_master, found $bank_count"
}
if {[llength $links] != 2} {
  error "expected 2 instances of $::link_master, found [llength $links]"
}
set per_row     [expr {$bank_count / 2}]
set bank_master [$db findMaster $::bank_master]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set link_master [$db findMaster $::link_master]
set link_width  [microns [$link_master getWidth]]
set link_height [microns [$link_master getHeight]]

set channel     [expr {($core_ux - $core_lx - $per_row * $bank_width - $link_width) / ($per_row + 2)}]
set south_y     [snap_up [expr {$core_ly + $::env(SOUTH_BAND_HEIGHT)}] $core_ly $row_height]
set logic_height [expr {$core_uy - $south_y - 2 * $bank_height}]
set north_height [expr {$::env(NORTH_BAND_SHARE) * $logic_height}]
set north_y     [snap_down [expr {$core_uy - $north_height - $bank_height}] $core_ly $row_height]
set spine_ly    [expr {$south_y + $bank_height}]
set spine_uy    $north_y
if {$spine_ly - $link_height < $core_ly} {
  error "the south band is too low for link RAM 1"
}

# The placer spreads the queue table over the north band and the spine at
# the east end, where its wires crossed row N over the banks on TopMetal1
# alone. Row N narrows its channels and leaves that part of its length open.
set opening     $::env(ROW_N_EAST_OPENING)

# Row order from west to east, with x of each macro's west edge
foreach {row_name row_banks link} [list north [lrange $banks 0 [expr {$per_row - 1}]] [lindex $links 0] \
                                        south [lrange $banks $per_row end] [lindex $links 1]] {
  set middle [expr {$per_row / 2}]
  set row [concat [lrange $row_banks 0 [expr {$middle - 1}]] [list $link] [lrange $row_banks $middle end]]
  set row_channel $channel
  if {$row_name eq "north"} {
    set row_channel [expr {$channel - $opening / ($per_row + 2.0)}]
  }
  if {$row_channel < 2 * $halo_sides + 20} {
    error [format "row %s channels of %.2f um leave no room between the keep-outs" $row_name $row_channel]
  }
  set x [expr {$core_lx + $row_channel}]
  foreach inst $row {
    set x_site [snap_down $x $core_lx $site_width]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$row_name eq "north"} {
      place_fixed $inst $x_site $north_y R0
      keep_out $inst south
    } else {
      place_fixed $inst $x_site [expr {$spine_ly - $height}] MX
      keep_out $inst north
    }
    puts "[$inst getName] at ($x_site, [microns [[$inst getBBox] yMin]]) [$inst getOrient]"
    set x [expr {$x + $width + $row_channel}]
  }
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------

# Every SRAM pin and every wire between the spine and a channel meets at the
# channel's mouth. Soft blockages keep the global placer from filling them,
# while buffers and legalisation may still use them.
set mouth $::env(CHANNEL_MOUTH_DEPTH)
foreach {row_y1 row_y2} [list $north_y [expr {$north_y + $mouth}] [expr {$spine_ly - $mouth}] $spine_ly] {
  set edges [list $core_lx]
  foreach inst [concat $banks $links] {
    set box [$inst getBBox]
    if {[microns [$box yMin]] < $row_y2 && [microns [$box yMax]] > $row_y1} {
      lappend edges [expr {[microns [$box xMin]] - $halo_sides}] [expr {[microns [$box xMax]] + $halo_sides}]
    }
  }
  lappend edges $core_ux
  set edges [lsort -real $edges]
  foreach {x1 x2} $edges {
    set x1 [expr {max($x1, $core_lx)}]
    set x2 [expr {min($x2, $core_ux)}]
    if {$x2 > $x1} {
      set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $row_y1] [dbu $x2] [dbu $row_y2]]
      $blockage setSoft
    }
  }
}

puts [format "channel %.2f um in row S and %.2f um in row N, row N open for %.2f um at its east end" \
  $channel [expr {$channel - $opening / ($per_row + 2.0)}] [expr {$channel - $opening / ($per_row + 2.0) + $opening}]]
puts [format "row N at %.2f, row S at %.2f, spine %.2f um" $north_y $south_y [expr {$spine_uy - $spine_ly}]]

# ----------------------------------------------------------------------------
# Automatic macro placer
# ----------------------------------------------------------------------------

# ORFS runs rtl_macro_placer after this script even when no macro is left
# to place, and its area check with its own halos stops the stage (MPL-0065).
# With every macro locked above, the call is replaced for this stage only.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] is not placed by this script"
  }
}
rename rtl_macro_placer rtl_macro_placer_unused
proc rtl_macro_placer {args} {
  puts "every macro is placed by floorplan.tcl"
}
