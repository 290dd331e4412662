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

# A short first pass can cap the repair with CTS_REPAIR_ARGS (for example
# -max_passes), so that a run with far missed timing still reaches routing.
set repair_args {}
if { [info exists ::env(CTS_REPAIR_ARGS)] } {
  set repair_args $::env(CTS_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
