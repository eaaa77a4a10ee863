# ==============================================================================
# rtsa_top.toml : sign-off configuration of the top level
# ==============================================================================
include  = ["signoff/rtsa_top.limits.toml", "signoff/rtsa_top.shared.toml", "signoff/rtsa_top.modes.toml"]
design   = "designs/rtsa_top.json"
patience = 3

# clk_fab and axis_aclk are divided from clk_core on the die and keep a fixed
# phase to it.
related_clocks = [["clk_core", "clk_fab", "axis_aclk"]]

[files]
synth = "build/flow/rtsa_top/synth/rtsa_top.v"
def   = "build/top_flow/layout/results/asap7/rtsa_top/base/6_final.def"
gds   = "build/top_flow/layout/results/asap7/rtsa_top/base/6_final.gds"

# The channel partition, hardened and routed, with one timing view a corner
[[macro]]
name = "rtsa_channel"
lef  = "build/top_flow/partition/rtsa_channel.lef"
gds  = "build/top_flow/partition/rtsa_channel.gds"
lib  = { slow = "build/top_flow/partition/rtsa_channel_SS.lib", typical = "build/top_flow/partition/rtsa_channel_TT.lib", fast = "build/top_flow/partition/rtsa_channel_FF.lib" }
