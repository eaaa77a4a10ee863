# ==============================================================================
# rtsa_top_1_4.toml : sign-off configuration of the release 1.4 top level
# ==============================================================================
# Release 1.4 keeps the routed 1.2 top and changes it by ECO for the 1.4
# partition and the 1.4 functional constraints.
include  = ["signoff/rtsa_top.limits.toml", "signoff/rtsa_top.shared.toml", "signoff/rtsa_top.modes_1_4.toml"]
name     = "rtsa_top-1.4"
design   = "build/eco/source/designs/rtsa_top.json"
patience = 3

# clk_fab and axis_aclk are divided from clk_core on the die and keep a fixed
# phase to it.
related_clocks = [["clk_core", "clk_fab", "axis_aclk"]]

[files]
synth = "build/eco/rtsa_top/synth/rtsa_top.v"
def   = "build/top_1_4/layout/results/asap7/rtsa_top/base/6_final.def"
gds   = "build/top_1_4/layout/results/asap7/rtsa_top/base/6_final.gds"

# The release 1.4 partition, with one timing view a corner. Its sign-off
# runs under the configuration rtsa_channel-1.4, whose report the levels
# check reads.
[[macro]]
name   = "rtsa_channel"
report = "build/signoff/rtsa_channel_1_4/report.json"
lef    = "build/top_1_4/partition/rtsa_channel.lef"
gds    = "build/top_1_4/partition/rtsa_channel.gds"
lib    = { slow = "build/top_1_4/partition/rtsa_channel_SS.lib", typical = "build/top_1_4/partition/rtsa_channel_TT.lib", fast = "build/top_1_4/partition/rtsa_channel_FF.lib" }

# ------------------------------------------------------------------------------
# ECO against the routed release 1.2 top
# ------------------------------------------------------------------------------
# Chip integration has placed the top, and its tree is balanced against the
# partitions' clock windows, so ports, pin shapes, pin order, outline and
# clock tree stay as the routed 1.2 top has them.
[frozen]
start  = "build/top_1_2/layout/results/asap7/rtsa_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the die's ports, pin shapes, pin order and outline are fixed by chip integration, and the top's tree is balanced to the partitions' clock windows"

# The edits take off the 14 buffers of the chain 19 link and put a few
# buffers before partition inputs, and the repair rounds meet the new views
# at the boundary. The ECO removes the fill and places it again around the
# cells that it adds or moves, so fill cells count among those added and
# removed (about 80 each in run r27), and the router may reroute a
# neighbour for each net that it routes.
[[goal]]
figure = "cells_added"
max    = 200

[[goal]]
figure = "cells_removed"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 1200
