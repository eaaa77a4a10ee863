# ==============================================================================
# config.mk : channel partition layout settings of release 1.6
# ==============================================================================
# Release 1.6 lays the partition out again from the netlist of the 1.6 RTL
# with the settings of release 1.4 (flow/rtsa_channel_1_4/config.mk). The
# pins are those of the routed release 1.1 partition, kept beside the 1.4
# settings.

include $(dir $(DESIGN_CONFIG))../rtsa_channel_1_4/config.mk

export RELEASED_TOP_DEF = $(dir $(DESIGN_CONFIG))../rtsa_channel_1_4/released_pins.def

# Each chain end's port buffer stands beside its pin (channel_chain_ends.tcl).
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/channel_chain_ends.tcl
