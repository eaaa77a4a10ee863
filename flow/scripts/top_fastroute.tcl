# ==============================================================================
# top_fastroute.tcl : global routing layers and capacity
# ==============================================================================

# The platform holds back a quarter of every layer. The top uses an eighth
# of its tracks on the whole, and the only crowding lies in the 5 um gap
# between the two grid bank rows, where the read data of both rows leaves
# for the readout. M2 keeps 20% for the pin access of the rows and M3 to
# M7 keep 10%, so that this gap reads as the router can fill it.
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3-M7 0.10

set_routing_layers -clock  M4-M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
