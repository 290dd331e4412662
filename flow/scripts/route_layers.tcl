# ============================================================================
# route_layers.tcl  Signal layers and global routing capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Placement reads these capacities too, so they stay moderate here. Global
# routing raises the lower layers in its own hook.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
