# ============================================================================
# scan_clock.tcl  Scan clock legs from the port to the clock muxes
# ============================================================================

source $::env(FLOW_SCRIPTS)/trees.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffer
# ----------------------------------------------------------------------------

# The port keeps the buffer that placement put at it, made strong enough
# to drive three legs. Placement's other buffers on the net go.
set port_net [[$block findBTerm clk_scan] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "clk_scan has no port buffer"
}
$port_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
set scan_net [output_net_of $port_buffer]

proc scan_loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pins {*}[scan_loads [output_net_of $inst]]
      set out [output_net_of $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}
set mux_pins [scan_loads $scan_net]

# ----------------------------------------------------------------------------
# Legs
# ----------------------------------------------------------------------------

# Each clock mux gets its own leg of sg13g2_buf_16 at most leg_step apart,
# ending on a buffer beside the mux, where the balance later adds delay.
# A leg to the north band climbs the channel of row S that holds the port
# and the channel of row N nearest to the mux, since only TopMetal1 crosses
# an SRAM elsewhere. The leg to group A runs 3.7 mm, and it sets the
# latency of every domain in shift.
set ::leg_step 400.0

proc leg_buffers {prefix net points} {
  set count 0
  lassign [lindex $points 0] x y
  foreach point [lrange $points 1 end] {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set steps  [expr {max(1, int(ceil($length / $::leg_step)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set at_x [expr {$x + ($to_x - $x) * $step / double($steps)}]
      set at_y [expr {$y + ($to_y - $y) * $step / double($steps)}]
      set inst [new_buffer ${prefix}_[incr count] sg13g2_buf_16 $at_x $at_y $net]
      set net  [output_net_of $inst]
      $net setSigType CLOCK
    }
    set x $to_x
    set y $to_y
  }
  return $net
}

lassign [pin_point [$port_buffer findITerm X]] entry_x entry_y
set row_n_channels {}
set previous $::core_lx
set row_n {}
foreach inst [concat [macros_of $::bank_master] [macros_of $::link_master]] {
  if {[$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend row_n [list [microns [$box xMin]] [microns [$box xMax]]]
  }
}
foreach macro [lsort -real -index 0 $row_n] {
  lassign $macro west east
  if {$west - $previous > 20} {
    lappend row_n_channels [expr {($previous + $west) / 2}]
  }
  set previous $east
}
if {$::core_ux - $previous > 20} {
  lappend row_n_channels [expr {($previous + $::core_ux) / 2}]
}

set ::scan_leg_ends {}
foreach clock $::functional_clocks {
  set leg_name([[clock_mux_of $clock] getName]) scan_leg_[string range $clock 4 end]
}
foreach pin $mux_pins {
  set mux [$pin getInst]
  lassign [pin_point $pin] mux_x mux_y
  set name $leg_name([$mux getName])
  if {$mux_y > $::spine_y} {
    set channel [lindex $row_n_channels 0]
    foreach x $row_n_channels {
      if {abs($x - $mux_x) < abs($channel - $mux_x)} {
        set channel $x
      }
    }
    set points [list [list $entry_x $entry_y] [list $entry_x $::spine_y] [list $channel $::spine_y] \
      [list $channel $::north_y] [list $mux_x $mux_y]]
  } else {
    set points [list [list $entry_x $entry_y] [list $mux_x $mux_y]]
  }
  set end [leg_buffers $name $scan_net $points]
  move_pin $pin $end
  lappend ::scan_leg_ends [[output_iterm $end] getInst]
}
puts "clk_scan: [llength $mux_pins] legs from the port buffer at ([format %.0f $entry_x], [format %.0f $entry_y])"
