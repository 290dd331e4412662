# ============================================================================
# eco_result.tcl  Fill, result and extraction of the ECO
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "ECO: [rename_nets_named_after_cells] nets renamed"

write_db $::env(ECO_RESULTS)/5_route.odb
write_sdc $::env(ECO_RESULTS)/5_route.sdc

# Extraction last, once the result is written
define_process_corner -ext_model_index 0 X
write_extracted_parasitics $::env(RCX_RULES) $::env(ECO_RESULTS)/eco_after.spef
read_extracted_parasitics $::env(ECO_RESULTS)/eco_after.spef
report_state "After the repair (extracted, slow setup, fast hold)"
