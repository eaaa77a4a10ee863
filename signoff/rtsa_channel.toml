# ==============================================================================
# rtsa_channel.toml : sign-off configuration of the channel partition
# ==============================================================================
include = ["signoff/rtsa_channel.limits.toml", "signoff/rtsa_channel.shared.toml"]
design  = "designs/rtsa_channel.json"

[files]
synth = "build/flow/rtsa_channel/synth/rtsa_channel.v"
def   = "build/flow/rtsa_channel/layout/results/asap7/rtsa_channel/base/6_final.def"
gds   = "build/flow/rtsa_channel/layout/results/asap7/rtsa_channel/base/6_final.gds"
