# global routing layers and capacities
# M6 carries the horizontal straps, which already block their tracks, so it keeps more of the rest.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
