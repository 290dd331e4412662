# ============================================================================
# test_nets.tcl  Test controls released for design repair
# ============================================================================

# The functional SDC holds scan_en and scan_mode at 0, and repair_design
# leaves a constant net alone. scan_en reaches every register, so both are
# released here for this stage to get buffer trees within the fanout limit.
unset_case_analysis [get_ports {scan_en scan_mode}]
