# ==============================================================================
# rtsa_top_1_2.toml : sign-off configuration of the release 1.2 top level
# ==============================================================================
# Release 1.2 lays the top out again from its floorplan on, from the netlist
# of release 1.1, against the release 1.1 partition.
include  = ["signoff/rtsa_top.limits.toml", "signoff/rtsa_top.shared.toml", "signoff/rtsa_top.modes.toml"]
name     = "rtsa_top-1.2"
design   = "build/eco/source/designs/rtsa_top.json"
patience = 3

# clk_fab and axis_aclk are divided from clk_core on the die and keep a fixed
# phase to it.
related_clocks = [["clk_core", "clk_fab", "axis_aclk"]]

[files]
synth = "build/eco/rtsa_top/synth/rtsa_top.v"
def   = "build/top_1_2/layout/results/asap7/rtsa_top/base/6_final.def"
gds   = "build/top_1_2/layout/results/asap7/rtsa_top/base/6_final.gds"

# The release 1.1 partition, with one timing view a corner. Its sign-off
# runs under the configuration rtsa_channel_eco, whose report the levels
# check reads.
[[macro]]
name   = "rtsa_channel"
report = "build/signoff/rtsa_channel_eco/report.json"
lef    = "build/top_1_2/partition/rtsa_channel.lef"
gds    = "build/top_1_2/partition/rtsa_channel.gds"
lib    = { slow = "build/top_1_2/partition/rtsa_channel_SS.lib", typical = "build/top_1_2/partition/rtsa_channel_TT.lib", fast = "build/top_1_2/partition/rtsa_channel_FF.lib" }

# ------------------------------------------------------------------------------
# Against the released top
# ------------------------------------------------------------------------------
# Chip integration has placed the top: its ports, pin shapes, pin order and
# outline are those of the routed release 1.1 top. The clock tree is built
# again, so it is not kept.
[frozen]
start  = "build/eco/rtsa_top/layout/results/asap7/rtsa_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the die's ports, pin shapes, pin order and outline are fixed by chip integration"
