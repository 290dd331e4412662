# ============================================================================
# route_capacity.tcl  Layer capacity for global routing
# ============================================================================

# Detailed routing is slowed most by a crowded Metal2, which also carries
# every SRAM pin. The lower layers are derated harder than the upper ones.
#
# TopMetal1 is the only layer that runs north and south over an SRAM, so it
# bounds how many nets cross a row of banks. At a gcell of 7.2 um it has
# three tracks, of which a derating of 0.15 left two. With two, the
# negotiation of run 020's global route moved every crossing off bank 3 and
# round the row's east end, and nets of 290 um HPWL got routes of 2.3 mm.
# Routed again from the same database with three, the guides crossed bank 3
# 69 times, with no overflow (54 with two), 5% less wire, and clk_core at
# -1.067 ns at the slow corner, where the route with two read -3.187 ns with
# critical nets given priority and the routing stage of run 020 -3.809 ns
# (trials of run 025).
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.50
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.0
