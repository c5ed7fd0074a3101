# Global routing layers

# Keep tracks in hand on the crowded layers
# Cell pins reach Metal2, and the SRAM pin fields end on it, so Metal2 and
# Metal3 keep most of their tracks for the detailed router. Metal4 and Metal5
# carry the long buses.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Give the column's vertical nets more of Metal2
# Its data flows from south to north, and only Metal2 and Metal4 run that
# way beside the macros. With 0.65 kept back, its global route overflowed on
# Metal2 in every arrangement tried (runs/column_trials.rst); with 0.45 it
# routes in detail without a violation.
if {$::env(LAYOUT_REVISION) eq "column"} {
  set_global_routing_layer_adjustment Metal2 $::env(COLUMN_METAL2_ADJUSTMENT)
  set_global_routing_layer_adjustment Metal4 $::env(COLUMN_METAL4_ADJUSTMENT)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
