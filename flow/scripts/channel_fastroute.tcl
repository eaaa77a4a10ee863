# ==============================================================================
# channel_fastroute.tcl : global routing layers and capacity
# ==============================================================================

# The platform holds back a quarter of every layer. M2 keeps 20% for the
# pin access of the rows, and M3 to M5 keep 10%, because the strips above
# the SRAM groups carry every wire that passes them and would otherwise
# read as overflow that the detailed router can in fact place.
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3-M5 0.10

set_routing_layers -clock  M4-M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
