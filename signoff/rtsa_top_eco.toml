# ==============================================================================
# rtsa_top_eco.toml : sign-off configuration of the release 1.1 top level
# ==============================================================================
include  = ["signoff/rtsa_top.limits.toml", "signoff/rtsa_top.shared.toml", "signoff/rtsa_top.modes.toml"]
name     = "rtsa_top-eco"
design   = "build/eco/source/designs/rtsa_top.json"
patience = 3

# clk_fab and axis_aclk are divided from clk_core on the die and keep a fixed
# phase to it.
related_clocks = [["clk_core", "clk_fab", "axis_aclk"]]

[files]
synth = "build/eco/rtsa_top/synth/rtsa_top.v"
def   = "build/eco/rtsa_top/layout/results/asap7/rtsa_top/base/6_final.def"
gds   = "build/eco/rtsa_top/layout/results/asap7/rtsa_top/base/6_final.gds"

# The ECO'd channel partition, with one timing view a corner. Its sign-off
# runs under the configuration rtsa_channel_eco, whose report the levels
# check reads.
[[macro]]
name   = "rtsa_channel"
report = "build/signoff/rtsa_channel_eco/report.json"
lef    = "build/eco/rtsa_top/partition/rtsa_channel.lef"
gds    = "build/eco/rtsa_top/partition/rtsa_channel.gds"
lib    = { slow = "build/eco/rtsa_top/partition/rtsa_channel_SS.lib", typical = "build/eco/rtsa_top/partition/rtsa_channel_TT.lib", fast = "build/eco/rtsa_top/partition/rtsa_channel_FF.lib" }

# ------------------------------------------------------------------------------
# ECO against the routed release 1.0 top
# ------------------------------------------------------------------------------
[frozen]
start  = "build/top_flow/layout/results/asap7/rtsa_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_gate.g_channel[0].period_kept$_DFFE_PP_", "u_gate.g_channel[1].period_kept$_DFFE_PP_",
          "u_gate.g_channel[2].period_kept$_DFFE_PP_", "u_gate.g_channel[3].period_kept$_DFFE_PP_"]
reason = "the die's ports, pin shapes and outline are fixed by chip integration, and the clock tree keeps its cells and places; the four new gate registers join it as sinks on their neighbours' leaf nets"

# The patch (build/eco/rtsa_top/eco_patch.tcl) makes 264 cells, four of them
# registers, cuts 88 gates from their nets and connects 807 nets. The two
# repair rounds, the second on the extracted wires, may add half as many
# cells and nets again. Each cut gate takes at most two more gates of its
# fan-in with it, and the router may reroute a neighbour for each net that
# it routes.
[[goal]]
figure = "cells_added"
max    = 396

[[goal]]
figure = "cells_removed"
max    = 264

[[goal]]
figure = "nets_rerouted"
max    = 2421
