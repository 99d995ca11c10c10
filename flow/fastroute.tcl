# ------------------------------------------------------------------------------
# fastroute.tcl : global routing layers and capacity
# ------------------------------------------------------------------------------

# Clock nets above the leaves (trunks and the solver's distribution) keep
# to Metal4 and up, so that they route as the tree stage prices them.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# On the tracks of tracks.tcl a cut of 0.3 on Metal2 and Metal3 routes
# clean. TopMetal1 keeps its whole capacity, because global routing
# already counts it at the rule pitch of 3.28 um and only the wide buses
# over the trace rows use it.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.0
