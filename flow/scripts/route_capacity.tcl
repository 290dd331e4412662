# ============================================================================
# route_capacity.tcl  Layer capacity for global routing
# ============================================================================

# Detailed routing is slowed most by a crowded Metal2, which also carries
# every SRAM pin. The lower layers are derated harder than the upper ones.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
