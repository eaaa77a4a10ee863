# ==============================================================================
# config.mk : top level layout settings
# ==============================================================================

export DESIGN_NAME     = rtsa_top
export DESIGN_NICKNAME = rtsa_top
export PLATFORM        = asap7

PROJECT_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))../..)
FLOW_SCRIPTS  := $(PROJECT_ROOT)/flow/scripts

# The partition's abstract and timing views, from its placed or finished
# database
CHANNEL_VIEWS ?= $(PROJECT_ROOT)/build/top_flow/views

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
export SDC_FILE = $(PROJECT_ROOT)/constraints/rtsa_top.func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT first gives the registers and clock buffers. Repair sees the slow and
# fast corners together, each with the partition view of its own corner.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(CHANNEL_VIEWS)/rtsa_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_GDS  = $(CHANNEL_VIEWS)/rtsa_channel.gds
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(CHANNEL_VIEWS)/rtsa_channel_SS.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                         $(CHANNEL_VIEWS)/rtsa_channel_FF.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 1,016 rows of 0.27 um by 7,112 sites of 0.054 um, 1.4:1. The top's cells
# and SRAMs fill 53% of the die less the partitions, their channels and the
# keep-out.
export DIE_AREA           = 0 0 384.048 274.32
export CORE_AREA          = 0 0 384.048 274.32
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# ------------------------------------------------------------------------------
# Macros, taps and power grid
# ------------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Global placement runs on to 1% overflow, because the few cells that it
# leaves over a partition are legalized up to 100 um away.
export PLACE_DENSITY                 = 0.75
export GLOBAL_PLACEMENT_ARGS         = -overflow 0.01
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export POST_RESIZE_TCL               = $(FLOW_SCRIPTS)/top_repair.tcl
export PRE_DETAIL_PLACE_TCL          = $(FLOW_SCRIPTS)/top_release.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/top_placed.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The trunk to the partitions, the root and the clk_fab branch are placed by
# script. The builder then grows the top's own trees below the nets that the
# script lists. TOP_TREE_DELAY buffers delay the top's registers to meet the
# partitions' registers behind the trunk, five since the partition's gated
# output registers no longer arrive late. The clk_fab gate hangs on that
# line after FAB_TAP stages. After three stages its registers arrived at
# 417.5 ps at SS against the limit of 420, so it takes the first stage.
export CTS_ARGS               = -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
                                -sink_clustering_size 30 -max_skew 30
export TOP_TREE_DELAY         = 5
export FAB_TAP                = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_post_cts.tcl
export TOP_CONSTRAINTS        = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold keeps 10 ps in hand at both corners for the difference between the
# placement's wire estimates and extraction.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 10

# Design repair keeps 20% under the slew and capacitance limits, because
# scan_en at the readout's row buffers was otherwise left 5% over the
# 320 ps slew limit once extracted.
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signals stay below M8, which with M9 carries only the grid.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(FLOW_SCRIPTS)/top_fastroute.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_post_route.tcl

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_layer_rc.tcl
