# ============================================================================
# global_place.tcl  Scan chains and shared ties after global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/ties.tcl
