# ==============================================================================
# config.mk : channel partition layout settings of release 1.4
# ==============================================================================
# Release 1.4 lays the partition out again from the netlist of releases 1.1
# to 1.3 (the patched RTL synthesized) with the settings of release 1.0
# (flow/rtsa_channel/config.mk), except where this file says.

include $(dir $(DESIGN_CONFIG))../rtsa_channel/config.mk

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every signal pin keeps the layer, shape and place that it has in the routed
# release 1.1 partition, which the top's layout and the hand-off views fix.
# released_pins.def holds that partition's die and pins; the step reads a
# level's released pins from RELEASED_TOP_DEF, whatever the level.
export RELEASED_TOP_DEF     = $(dir $(DESIGN_CONFIG))released_pins.def
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins_released.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The stitch joins its lockup latches to the supplies at once. Once the tree
# is built, the chains are ordered along it before any hold repair
# (specification section 11), then the release 1.0 steps follow.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch_supplied.tcl
export POST_CTS_TCL                  = $(FLOW_SCRIPTS)/channel_post_cts_1_4.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The top's tree is balanced to the released partition's clock window, so the
# new tree must keep to it. Six rbpower output registers stand 61 um east of
# their gate and, on its branch, arrived 34 ps after the released
# partition's latest register, so a group of four or more gets a gate copy.
# The SRAM clock buffers step down to weaker cells where the nearest tree
# net would clock an SRAM more than 5 ps ahead of its target, which left
# three of them about 10 ps ahead of the released window.
export CLOCK_GATE_SPLIT_MIN = 4
export SRAM_CLOCK_BUFFERS   = BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
                              BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold is repaired at the slow and fast corners together with the margins
# that specification section 13.3 derives for the partition: CTS_HOLD_MARGIN
# after the tree on the placement's wire estimates, GRT_HOLD_MARGIN on the
# global routes and ROUTED_HOLD_MARGIN on the extracted routes. Against the
# sign-off command's wires, 5 ps covered 99.8% and 99.7% of the links that
# the first two stages saw under 40 ps (run r25).
export CTS_HOLD_MARGIN    = 5
export GRT_HOLD_MARGIN    = 5
export ROUTED_HOLD_MARGIN = 5
export HOLD_SLACK_MARGIN  = $(CTS_HOLD_MARGIN)
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/channel_grt_margin_1_4.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/channel_post_route_1_4.tcl
