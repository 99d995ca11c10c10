# ------------------------------------------------------------------------------
# fastroute.tcl : global routing layers and capacity
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal2-TopMetal1

# Metal2 and Metal3 keep most room free because crowding there slows
# detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
