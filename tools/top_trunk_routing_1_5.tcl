# ==============================================================================
# top_trunk_routing_1_5.tcl : layers and lengths of the clk_core trunk
# ==============================================================================

# Sourced by the tree script once the trunk is placed. The trunk runs on M6
# and M7, and the two branches keep one length.
set_net_routing -layers M6-M7 [get_nets $::trunk_nets]
set_net_routing -match_length 2.0 [get_nets $::branch_nets]
