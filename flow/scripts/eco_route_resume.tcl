# ============================================================================
# eco_route_resume.tcl  ECO route from the saved repaired placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

read_corner_libraries
read_db $::env(ECO_RESULTS)/eco_placed.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_scaled_layer_rc
source $::env(FLOW_SCRIPTS)/route_layers.tcl
source $::env(FLOW_SCRIPTS)/route_capacity.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)

set block [ord::get_db_block]

# The track grid saved with the placement may be older than the script
source $::env(FLOW_SCRIPTS)/topmetal_tracks.tcl

source $::env(FLOW_SCRIPTS)/eco_route_all.tcl
source $::env(FLOW_SCRIPTS)/eco_result.tcl
