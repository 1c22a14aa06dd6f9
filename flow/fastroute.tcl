# ==============================================================================
# fastroute.tcl : global routing layers and capacity
# ==============================================================================

# Signals use Metal2 to TopMetal1; TopMetal2 carries only the supply taps.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# Crowded Metal2 and Metal3 slow detailed routing, so global routing leaves
# more of them free.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.5
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.15
set_global_routing_layer_adjustment TopMetal1 0.15
