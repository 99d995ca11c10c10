# ------------------------------------------------------------------------------
# route_layers.tcl : layer range of single nets in the layout tool
# ------------------------------------------------------------------------------

# OpenROAD sets routing layers for the whole design only. laypnr keeps a
# range for each net through global and detailed routing.
proc keep_route_layers {bottom top nets} {
  set_net_routing -layers $bottom-$top $nets
}
