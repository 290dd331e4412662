# ============================================================================
# pins.tcl  Pin sides of the MAC row and scheduler edges
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

set die     [[ord::get_db_block] getDieArea]
set die_lx  [microns [$die xMin]]
set die_ux  [microns [$die xMax]]
set middle  [expr {($die_lx + $die_ux) / 2}]

# Pins stay clear of the corners and of the centre line between the groups
set corner  40
set gap     20

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

proc span {edge x1 x2} {
  return [format "%s:%.2f-%.2f" $edge $x1 $x2]
}

# ----------------------------------------------------------------------------
# North edge, MAC row
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names [port_names {clk_pga rst_pga_n pga_*}] \
  -region [span top [expr {$die_lx + $corner}] [expr {$middle - $gap}]]
set_io_pin_constraint -pin_names [port_names {clk_pgb rst_pgb_n pgb_*}] \
  -region [span top [expr {$middle + $gap}] [expr {$die_ux - $corner}]]

# ----------------------------------------------------------------------------
# South edge, scheduler and test
# ----------------------------------------------------------------------------

# Row S stands 30 um above the south edge, and a pin below a macro of it
# has its wires forced sideways through the south band (5 shorts below bank
# 7 in run 027). The south pins face the channels of row S instead, from
# the west: 0 and 5 at the core's ends, 3 between link RAM 1 and bank 6,
# and 4 between banks 6 and 7, next to the queue table at the east end of
# the spine. Each stays a keep-out's width inside its channel.
# ORFS sources this file inside a procedure, so the limits are global.
set ::pin_channels [south_row_channels]
set ::pin_limits   [list [expr {$die_lx + $corner}] [expr {$die_ux - $corner}] $::env(BANK_HALO_SIDES)]

proc channel_span {channel {from 0.0} {to 1.0}} {
  lassign [lindex $::pin_channels $channel] west east
  lassign $::pin_limits lowest highest halo
  set west [expr {max($west + $halo, $lowest)}]
  set east [expr {min($east - $halo, $highest)}]
  return [span bottom [expr {$west + $from * ($east - $west)}] [expr {$west + $to * ($east - $west)}]]
}

# The core clock enters at the centre, below link RAM 1, where its trunk
# starts on TopMetal1. Its reset and the test controls enter in channel 3.
set_io_pin_constraint -pin_names [port_names {clk_core}] \
  -region [span bottom [expr {$middle - $gap}] [expr {$middle + $gap}]]
set_io_pin_constraint -pin_names [port_names {rst_core_n clk_scan scan_en scan_mode sch_deq_* sch_free_cells*}] \
  -region [channel_span 3]
set_io_pin_constraint -pin_names [port_names {sch_gate_open* sch_gate_next*}] -region [channel_span 4]
set_io_pin_constraint -pin_names [port_names {sch_q_ready*}] -region [channel_span 5 0.0 0.7]

foreach side {west east} {
  set names {}
  for {set chain 0} {$chain < 8} {incr chain} {
    if {[chain_side $chain] eq $side} {
      lappend names [get_full_name [get_ports "scan_in\[$chain\]"]]
      lappend names [get_full_name [get_ports "scan_out\[$chain\]"]]
    }
  }
  if {$side eq "west"} {
    set region [channel_span 0]
  } else {
    set region [channel_span 5 0.75 1.0]
  }
  set_io_pin_constraint -pin_names $names -region $region
}
