# ==============================================================================
# top_1_5.mk : the top of release 1.5, laid out again
# ==============================================================================
# Included after top_1_4.mk and top_layout.mk. The top's stages of
# top_flow.mk run again in a make of their own, on the 1.1 top netlist and
# the released 1.4 partition views, with the 1.5 layout settings, in
# build/top_1_5. Earlier builds are not touched.

R15_TOP         := build/top_1_5
R15_CONFIG      := flow/rtsa_top_1_5/config.mk
R15_MAKEFILE    := tools/top_1_5.mk
R15_NETLIST     := $(ECO_TOP_NETLIST)
R15_SYNTH_TARGET := eco-synth-top
R15_FUNC_SDC    := $(R14_TOP_SDC)
R15_SHIFT_SDC   := constraints/rtsa_top.shift.sdc
R15_PARTITION_TARGET := views-channel-1.4
R15_PARTITION_SOURCE := $(R14_CH_VIEWS)

# The pins, frozen against the routed 1.2 top, are read from its DEF.
R15_RELEASED_DEF    := $(R12_RESULTS)/6_final.def
R15_RELEASED_TARGET := gds-top-1.2

R15_PLACE_FILES = tools/top_estimates_1_5.tcl flow/rtsa_top/config.mk flow/rtsa_top_1_2/config.mk flow/scripts/top_pins_released.tcl \
  $(R15_RELEASED_DEF) $(R14_TOP_SDC)
R15_CTS_SCRIPTS = tools/top_estimates_1_5.tcl tools/top_trunk_routing_1_5.tcl flow/rtsa_top/config.mk \
  flow/rtsa_top_1_2/config.mk $(R14_TOP_SDC) \
  $(addprefix flow/scripts/,top_cts_1_5.tcl clock_cells.tcl top_post_cts_1_5.tcl top_clock_balance.tcl \
  top_scan_order.tcl scan_order.tcl top_post_cts.tcl top_scan_enable.tcl top_clock_report.tcl)
R15_ROUTE_SCRIPTS = tools/top_estimates_1_5.tcl flow/rtsa_top/config.mk flow/rtsa_top_1_2/config.mk $(R14_TOP_SDC) \
  flow/scripts/top_fastroute.tcl flow/scripts/top_post_route.tcl

# ------------------------------------------------------------------------------
# Partition inputs
# ------------------------------------------------------------------------------
# A scripted ECO stage on the routed top (eco.tcl of eco.mk) repairs hold
# into the partitions to R15_BOUNDARY_HOLD at FF on the router's extracted
# wires, which read the partition inputs up to 13.8 ps better than the
# sign-off command's: 12.4 ps of aim and 13.8 ps make 26.2, rounded up
# (specification section 13.3). It also removes any cell left without
# loads. Its result is the release's final layout.
R15_BOUNDARY_HOLD ?= 27

ECO_R15TOP             = $(R15_FINAL)
ECO_R15TOP_RESULTS     = $(R15_FINAL_RESULTS)
ECO_R15TOP_START       = $(R15_TOP_RESULTS)/6_final.odb
ECO_R15TOP_PATCH       = flow/scripts/top_boundary_hold.tcl
ECO_R15TOP_SDC         = $(R14_TOP_SDC)
ECO_R15TOP_SPEF_SS     = $(R15_TOP_RESULTS)/6_final.spef
ECO_R15TOP_SPEF_FF     = $(R15_TOP_RESULTS)/6_final.spef
ECO_R15TOP_LIBS_SS     = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R15_TOP_VIEWS))/rtsa_channel_SS.lib
ECO_R15TOP_LIBS_FF     = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R15_TOP_VIEWS))/rtsa_channel_FF.lib
ECO_R15TOP_TOP_LAYER   = M7
ECO_R15TOP_SLEW_MARGIN = 20
ECO_R15TOP_SETUP_MARGIN = 10
ECO_R15TOP_ENV         = ECO_BOUNDARY_HOLD=$(R15_BOUNDARY_HOLD)

# ------------------------------------------------------------------------------
# Clock sinks by stage
# ------------------------------------------------------------------------------
# The top's clk_core sinks by group, at SS and FF, on the estimate after the
# tree, on the global routes and on the final routes. The partitions'
# registers lie the released window behind their clock pins, as the flat
# clock tree check reads it behind the trunk of release 1.5, whose branches
# drive the pins.
R15_SINKS_RULES ?= 1
R15_INSIDE_SS := 205.4 224.9
R15_INSIDE_TT := 160.0 183.4
R15_INSIDE_FF := 134.7 161.6

$(eval $(call top_layout,1.5,R15,R15TOP))
