# ============================================================================
# pdn.tcl  Power grid of the block and its SRAMs
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# TopMetal1 carries the block pins. TopMetal2 is left to the chip, so the
# rails join TopMetal1 through stacked vias and there is no ring.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5 straps
# cross them and meet the TopMetal1 stripes above.
define_pdn_grid -name sram_grid -macro -cells [list $::bank_master $::link_master] \
  -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 20.00 -offset 6.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
