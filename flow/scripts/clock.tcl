# ============================================================================
# clock.tcl  Constraints and timing repair on the built clock tree
# ============================================================================

# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built. The constraints are read afresh with the tree
# marked as built, then timing is repaired against them.
set ::clock_tree_built 1
sta::clear_sta
read_sdc $::env(SDC_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_clock_skew
report_clock_latency

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
