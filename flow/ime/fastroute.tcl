# Global routing layers of the top

# The stock 25% reserve on every layer left 3,956 tracks over the adjusted
# capacity in the spine, yet the same layout then routed in detail with no
# violation (run top-7). Keep the reserve on M2 and M3, where the cells' pins
# and the macros' pin rows take tracks, and use 15% above them.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
