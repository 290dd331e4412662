# ============================================================================
# extract.tcl  Extracted parasitics of a routed layout
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
write_extracted_parasitics $::env(RCX_RULES) $::env(EXTRACT_SPEF)
