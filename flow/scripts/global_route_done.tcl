# ============================================================================
# global_route_done.tcl  Tree balance on the stage's global route
# ============================================================================

source $::env(FLOW_SCRIPTS)/trees.tcl

# The tree stage balanced on a global route of its own. This stage routes
# again after pin access, and the trunks come out on other layers in
# places, so the balance runs once more on these parasitics before the
# detailed router takes the guides. Cells that the new buffers displace are
# routed again.
set ::balance_passes 2
estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

source $::env(FLOW_SCRIPTS)/report_clock.tcl
