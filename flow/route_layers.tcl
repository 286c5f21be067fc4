# ============================================================================
# route_layers.tcl : routing layers and global routing capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# M1 carries the cells' own pins and the rails, so the router sees little of
# it as free.
set_global_routing_layer_adjustment M1 0.70
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25
