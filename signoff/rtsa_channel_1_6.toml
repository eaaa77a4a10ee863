# ==============================================================================
# rtsa_channel_1_6.toml : sign-off configuration of the release 1.6 partition
# ==============================================================================
# Release 1.6 lays the partition out again from its floorplan on, from the
# netlist of the 1.6 RTL.
include = ["signoff/rtsa_channel.limits.toml", "signoff/rtsa_channel.shared.toml"]
name    = "rtsa_channel-1.6"
design  = "build/eco_1_6/source/designs/rtsa_channel.json"

[files]
synth = "build/eco_1_6/rtsa_channel/synth/rtsa_channel.v"
def   = "build/channel_1_6/layout/results/asap7/rtsa_channel/base/6_final.def"
gds   = "build/channel_1_6/layout/results/asap7/rtsa_channel/base/6_final.gds"

# ------------------------------------------------------------------------------
# Against the released partition
# ------------------------------------------------------------------------------
# The top's layout and the hand-off views fix the partition's ports, pin
# shapes, pin order and outline as the routed release 1.1 partition has
# them. The clock tree is built again, so it is not kept.
[frozen]
start  = "build/eco/rtsa_channel/layout/results/asap7/rtsa_channel/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the top and its hand-off views depend on the partition's ports, pin shapes, pin order and outline"
