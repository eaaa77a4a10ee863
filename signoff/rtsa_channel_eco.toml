# ==============================================================================
# rtsa_channel_eco.toml : sign-off configuration of the release 1.1 partition
# ==============================================================================
include = ["signoff/rtsa_channel.limits.toml", "signoff/rtsa_channel.shared.toml"]
name    = "rtsa_channel-eco"
design  = "build/eco/source/designs/rtsa_channel.json"

[files]
synth = "build/eco/rtsa_channel/synth/rtsa_channel.v"
def   = "build/eco/rtsa_channel/layout/results/asap7/rtsa_channel/base/6_final.def"
gds   = "build/eco/rtsa_channel/layout/results/asap7/rtsa_channel/base/6_final.gds"

# ------------------------------------------------------------------------------
# ECO against the routed release 1.0 partition
# ------------------------------------------------------------------------------
[frozen]
start  = "build/flow/rtsa_channel/layout/results/asap7/rtsa_channel/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the top and its hand-off views depend on the partition's ports, pin shapes and outline, and its clock tree is balanced against the top's"

# The patch (build/eco/rtsa_channel/eco_patch.tcl) makes 113 cells, cuts 85
# gates from their nets and connects 482 nets. The two repair rounds, the
# second on the extracted wires with the outputs held to their slew limit,
# may add half as many cells and nets again. Each cut gate takes at most two
# more gates of its fan-in with it, and the router may reroute a neighbour
# for each net that it routes.
[[goal]]
figure = "cells_added"
max    = 170

[[goal]]
figure = "cells_removed"
max    = 255

[[goal]]
figure = "nets_rerouted"
max    = 1446
