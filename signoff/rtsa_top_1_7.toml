# ==============================================================================
# rtsa_top_1_7.toml : sign-off configuration of the release 1.7 top level
# ==============================================================================
# Release 1.7 lays the top out again from its floorplan against the 1.6
# partition, from the netlist of the 1.7 RTL.
include  = ["signoff/rtsa_top.limits.toml", "signoff/rtsa_top.shared.toml", "signoff/rtsa_top.modes_1_6.toml"]
name     = "rtsa_top-1.7"
design   = "build/eco_1_7/source/designs/rtsa_top.json"
patience = 3

# clk_fab and axis_aclk are divided from clk_core on the die and keep a fixed
# phase to it.
related_clocks = [["clk_core", "clk_fab", "axis_aclk"]]

[files]
synth = "build/eco_1_7/rtsa_top/synth/rtsa_top.v"
def   = "build/top_1_7/final/results/asap7/rtsa_top/base/6_final.def"
gds   = "build/top_1_7/final/results/asap7/rtsa_top/base/6_final.gds"

# The release 1.6 partition, with one timing view a corner. Its sign-off
# runs under the configuration rtsa_channel-1.6, whose report the levels
# check reads.
[[macro]]
name   = "rtsa_channel"
report = "build/signoff/rtsa_channel_1_6/report.json"
lef    = "build/top_1_7/partition/rtsa_channel.lef"
gds    = "build/top_1_7/partition/rtsa_channel.gds"
lib    = { slow = "build/top_1_7/partition/rtsa_channel_SS.lib", typical = "build/top_1_7/partition/rtsa_channel_TT.lib", fast = "build/top_1_7/partition/rtsa_channel_FF.lib" }

# ------------------------------------------------------------------------------
# Shift-mode chain ends
# ------------------------------------------------------------------------------
# The tester takes each chain end on scan_clk and expects it held for 500 ps
# after the edge.
[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.5, 1.0]

# ------------------------------------------------------------------------------
# Against the routed release 1.2 top
# ------------------------------------------------------------------------------
# Chip integration has placed the top, so ports, pin shapes, pin order and
# outline stay as the routed 1.2 top has them. The clock tree is new.
[frozen]
start  = "build/top_1_2/layout/results/asap7/rtsa_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the die's ports, pin shapes, pin order and outline are fixed by chip integration"
