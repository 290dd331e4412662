# ============================================================================
# route_sizing.tcl  Setup sizing and shift hold on the global routes
# ============================================================================

# The functional SDC holds scan_en and scan_mode at 0, and repair_design
# leaves a constant net alone, so the scan enable tree is released for the
# repair. Its nets detour round row N like any other, and the stage of run
# 053 left SCE pins at up to 4.3 ns against the limit of 2.5 ns.
proc repair_route_design {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design_helper
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

proc report_route_state {step} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > /dev/null
  puts [format "route state %-22s setup wns %7.3f tns %8.1f  slew %d load %d" $step \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The stock stage estimates the parasitics of its routes just before this
# hook, so the first report reads them as they are.
report_route_state "stock repair"

# Slow stages within 0.3 ns of missing are strengthened before sizing, so
# that the detailed route's detours cannot open a miss through them.
set cells_before [cell_masters]
global_route -start_incremental
strengthen_slow_stages 0.3 0.4 route
place_changed_cells $cells_before
global_route -end_incremental
estimate_parasitics -global_routing
report_route_state "slow stages"

# The stock repair works on the worst tenth of the failing endpoints
# (TNS_END_PERCENT) and leaves size-1 drivers on long nets behind the rest.
# This pass takes every failing endpoint, by sizing and pin swaps only, so
# that it adds no cell and no net without a route. On run 037's global
# routes it took clk_core from -1.163 ns on 571 endpoints (TNS -126.3 ns)
# to -0.882 ns on 13 (TNS -2.3 ns) in 10 minutes, read again after its
# incremental route. It runs after the stock repair's own incremental
# route: run inside that repair, it sized nets that had no route yet, and
# the stage then read -1.636 ns (run 040). The incremental route starts
# first, so that the nets of resized cells and of hold buffers are routed
# again.
#
# The incremental route after a pass reads some paths worse than the pass
# left them, so a second pass sizes what the route lost. On run 044's tree
# database the first pass took the stage from -0.577 ns to -0.396 ns and
# the second to -0.266 ns (run 047).
#
# The stock stage repairs slew and load before its own incremental routes,
# and those routes can detour a net round SRAM row N afterwards. On run
# 052's tree an xor2_1, which has no larger size, was left driving 441 fF
# and the stage ended at -1.616 ns with 69 slew and 9 load misses. Each
# pass and the end of the sizing therefore repair slew and load again, in
# the stock order (repair, then the incremental route), which took the same
# tree to -0.707 ns with 38 slew misses and none of load (run 053). Placed
# after the shift hold cells, this repair stopped the stage with EST-0104
# (run 047).
foreach pass {1 2} {
  repair_route_design
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_route_state "sizing pass $pass"
}

repair_route_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_route_state "design repair"

# ----------------------------------------------------------------------------
# Hold repair in scan shift
# ----------------------------------------------------------------------------

# The sizing speeds up paths that only the functional constraints check
# here, and run 037 signed off at -0.263 ns of shift hold on 366 endpoints
# after a tree stage that had met it. The child sessions of the tree stage
# repeat the repair on the global routes, from a SPEF of each corner.
set shift_spef $::env(RESULTS_DIR)/shift_routes.spef
estimate_parasitics -global_routing -spef_file $shift_spef
set cells_before [cell_masters]
global_route -start_incremental
repair_shift_hold $::env(RESULTS_DIR) $shift_spef $::env(HOLD_SLACK_MARGIN)
place_changed_cells $cells_before
global_route -end_incremental
foreach corner {slow fast} {
  file delete [file rootname $shift_spef]_$corner.spef
}
estimate_parasitics -global_routing
report_route_state "shift hold"

source $::env(FLOW_SCRIPTS)/report_clock.tcl
