# Global routing layers

# Keep tracks in hand on the crowded layers
# Cell pins reach Metal2, and the SRAM pin fields end on it, so Metal2 and
# Metal3 keep most of their tracks for the detailed router. Metal4 and Metal5
# carry the long buses.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
