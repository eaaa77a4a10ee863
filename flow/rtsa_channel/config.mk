# ==============================================================================
# config.mk : channel partition layout settings
# ==============================================================================

export DESIGN_NAME     = rtsa_channel
export DESIGN_NICKNAME = rtsa_channel
export PLATFORM        = asap7

PROJECT_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))../..)
FLOW_SCRIPTS  := $(PROJECT_ROOT)/flow/scripts
SRAM_NAMES     = fakeram_256x64 fakeram7_256x32

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
export SDC_FILE        = $(PROJECT_ROOT)/constraints/rtsa_channel.func.sdc
export PARTITION_SDC   = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT first gives the registers and clock buffers. Synthesis maps at the slow
# corner, and repair sees the slow and fast corners together.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The die is 230 rows of 0.27 um by 3,779 sites of 0.054 um. It holds the
# synthesized cells (3,557 um2 at HYPOTHESES = 4) and the SRAMs (3,160 um2)
# at 53% utilization. The core leaves out the top and bottom rows, because
# the grid loses the vias of a rail that lies on the die edge, and the top
# row's VSS rail then dropped 2.3% fed from one via stack.
export DIE_AREA           = 0 0 204.066 62.1
export CORE_AREA          = 0 0.27 204.066 61.83
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS     = $(FLOW_SCRIPTS)/channel_pins.tcl

# ------------------------------------------------------------------------------
# Macros, taps and power grid
# ------------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/channel_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_SCRIPTS)/channel_pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.62

# Repair buffers nets to 30% under the slew limit, since the limit of
# 320 ps leaves slow wires that cost a fifth of the cycle.
export SLEW_MARGIN                   = 30
export CAP_MARGIN                    = 20
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/channel_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SCRIPTS)/report_placed.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Strong SLVT buffers on M4 and M5 keep the tree near 270 ps at the slow
# corner, where LVT ones took 300 to 340. The SRAM clock pins are taken off
# before the tree is built and hung on it afterwards.
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
export CTS_CLUSTER_SIZE       = 40
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/channel_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold keeps 18 ps in hand at both corners. Flat timing at the top reads a
# partition's hold 4 to 6 ps worse than it reads alone, and the shift mode,
# which the flow does not time, counts its port budgets from a mean arrival
# about 6 ps earlier, since it takes in the clk_smp registers too.
export HOLD_SLACK_MARGIN  = 18
export SETUP_SLACK_MARGIN = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL     = $(FLOW_SCRIPTS)/channel_fastroute.tcl
