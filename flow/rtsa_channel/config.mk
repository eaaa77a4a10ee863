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
# 230 rows of 0.27 um by 3,953 sites of 0.054 um. The core holds the
# synthesized cells (3,865 um2) and the SRAMs (3,160 um2) at 53% utilization.
export DIE_AREA           = 0 0 213.462 62.1
export CORE_AREA          = 0 0 213.462 62.1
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
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
