# ==============================================================================
# config.mk : top level layout settings of release 1.2
# ==============================================================================
# Release 1.2 lays the top out again from the 1.1 netlist with the settings of
# release 1.0 (flow/rtsa_top/config.mk), except where this file says.

include $(dir $(DESIGN_CONFIG))../rtsa_top/config.mk

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Once the tree is built, the chains are ordered along it before any hold
# repair (specification section 11), then the release 1.0 steps follow.
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts_1_2.tcl

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every signal pin keeps the layer, shape and place that it has in the routed
# release 1.1 top, which chip integration has placed. The make rules name
# that top's DEF in RELEASED_TOP_DEF.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins_released.tcl
