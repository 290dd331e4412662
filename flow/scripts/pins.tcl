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
set flank   300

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

# The core clock and its reset enter at the centre, below the spine trunk
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] \
  -region [span bottom [expr {$middle - $gap}] [expr {$middle + $gap}]]
set_io_pin_constraint -pin_names [port_names {sch_* clk_scan scan_en scan_mode}] \
  -region [span bottom [expr {$die_lx + $flank}] [expr {$die_ux - $flank}]]

foreach side {west east} {
  set names {}
  for {set chain 0} {$chain < 8} {incr chain} {
    if {[chain_side $chain] eq $side} {
      lappend names [get_full_name [get_ports "scan_in\[$chain\]"]]
      lappend names [get_full_name [get_ports "scan_out\[$chain\]"]]
    }
  }
  if {$side eq "west"} {
    set region [span bottom [expr {$die_lx + $corner}] [expr {$die_lx + $flank - $gap}]]
  } else {
    set region [span bottom [expr {$die_ux - $flank + $gap}] [expr {$die_ux - $corner}]]
  }
  set_io_pin_constraint -pin_names $names -region $region
}
