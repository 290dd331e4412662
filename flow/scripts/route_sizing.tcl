# ============================================================================
# route_sizing.tcl  Setup sizing on the stage's global routes
# ============================================================================

# The stock repair works on the worst tenth of the failing endpoints
# (TNS_END_PERCENT) and leaves size-1 drivers on long nets behind the rest.
# This pass takes every failing endpoint, by sizing and pin swaps only, so
# that it adds no cell and no net without a route. On run 037's global
# routes it took clk_core from -1.163 ns on 571 endpoints (TNS -126.3 ns)
# to -0.882 ns on 13 (TNS -2.3 ns) in 10 minutes, read again after its
# incremental route. It runs after the stock repair's own incremental
# route: run inside that repair, it sized nets that had no route yet, and
# the stage then read -1.636 ns (run 040). The stage has estimated its
# routes just before this hook.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(FLOW_SCRIPTS)/report_clock.tcl
