# ============================================================================
# route_layers.tcl  Signal layers and global routing capacity
# ============================================================================

# Clock nets above the leaves, the trunks among them, run on Metal4 to
# TopMetal1, where the resistance is a quarter of that of Metal2.
set_routing_layers -signal $::env(SIGNAL_ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# Placement reads these capacities too, so they stay moderate here. Global
# routing raises the lower layers in its own hook.
set_global_routing_layer_adjustment $::env(SIGNAL_ROUTING_LAYERS) 0.3
