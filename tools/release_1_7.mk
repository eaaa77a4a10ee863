# ==============================================================================
# release_1_7.mk : release 1.7, the top laid out again from patched RTL
# ==============================================================================
# Included after release_1_6.mk. The RTL of release 1.7 is that of release
# 1.6 with the patches of eco/1.7 after it. Only the top's RTL changes, so
# the top netlist goes through every layout stage with the 1.6 settings
# against the 1.6 partition, whose build is shared. Earlier builds are not
# touched.

R17_BUILD   := build/eco_1_7
R17_SOURCE  := $(R17_BUILD)/source
R17_PATCHES := $(R16_PATCHES) $(sort $(wildcard eco/1.7/*.patch))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
.PHONY: source-1.7
source-1.7:
	$(call if_changed,$(R17_BUILD)/stamps/source.sha,$(ECO_SOURCE_INPUTS) $(R17_PATCHES),\
	  rm -rf $(R17_SOURCE) && mkdir -p $(R17_SOURCE) && cp -r rtl tb designs $(R17_SOURCE)/ && \
	  for patch in $(R17_PATCHES); do patch -s -p1 -d $(R17_SOURCE) < $$patch || exit 1; done && \
	  sed -i -e 's|"rtl/|"$(R17_SOURCE)/rtl/|g' -e 's|"tb/rtsa_tb.sv"|"$(R17_SOURCE)/tb/rtsa_tb.sv"|' \
	    $(R17_SOURCE)/designs/*.json && \
	  echo "patched sources of release 1.7: $(R17_SOURCE)")

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
R17_TOP_NETLIST := $(R17_BUILD)/rtsa_top/synth/rtsa_top.v
R17_TOP_RTL      = $(sort $(wildcard $(R17_SOURCE)/rtl/common/*.sv $(R17_SOURCE)/rtl/channel/*.sv \
  $(R17_SOURCE)/rtl/top/*.sv))

.PHONY: synth-top-1.7
synth-top-1.7: ECO_BUILD := $(R17_BUILD)
synth-top-1.7: ECO_SOURCE := $(R17_SOURCE)

synth-top-1.7: source-1.7
	$(call if_changed,$(R17_BUILD)/stamps/synth-top.sha,\
	  $(R17_BUILD)/stamps/source.sha $(TOP_SDC) tools/synth.tcl,\
	  $(call eco_synthesize,rtsa_top,$(TOP_SDC),common channel top,rtsa_channel))

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The 1.6 settings, constraints, stage scripts and partition, with no chain
# ending on a register without a reset. The pins, frozen against the routed
# 1.2 top, are read from its DEF.
R17_TOP              := build/top_1_7
R17_CONFIG           := flow/rtsa_top_1_7/config.mk
R17_MAKEFILE         := tools/release_1_7.mk tools/top_layout.mk
R17_NETLIST          := $(R17_TOP_NETLIST)
R17_SYNTH_TARGET     := synth-top-1.7
R17_FUNC_SDC         := $(R16_FUNC_SDC)
R17_SHIFT_SDC        := $(R17_TOP)/rtsa_top.shift.sdc
R17_PARTITION_TARGET := views-channel-1.6
R17_PARTITION_SOURCE := $(R16_CH_VIEWS)
R17_RELEASED_DEF     := $(R16_RELEASED_DEF)
R17_RELEASED_TARGET  := $(R16_RELEASED_TARGET)

$(R17_SHIFT_SDC): constraints/rtsa_top.shift.sdc constraints/rtsa_top.shift_1_6.sdc
	mkdir -p $(R17_TOP) && cat $^ > $@

R17_PLACE_FILES   = $(R16_PLACE_FILES) $(R16_CONFIG)
R17_CTS_SCRIPTS   = $(R16_CTS_SCRIPTS) $(R16_CONFIG)
R17_ROUTE_SCRIPTS = $(R16_ROUTE_SCRIPTS) $(R16_CONFIG)

R17_BOUNDARY_HOLD ?= $(R16_BOUNDARY_HOLD)

ECO_R17TOP             = $(R17_FINAL)
ECO_R17TOP_RESULTS     = $(R17_FINAL_RESULTS)
ECO_R17TOP_START       = $(R17_TOP_RESULTS)/6_final.odb
ECO_R17TOP_PATCH       = $(ECO_R16TOP_PATCH)
ECO_R17TOP_SDC         = $(R17_FUNC_SDC)
ECO_R17TOP_SPEF_SS     = $(R17_TOP_RESULTS)/6_final.spef
ECO_R17TOP_SPEF_FF     = $(R17_TOP_RESULTS)/6_final.spef
ECO_R17TOP_LIBS_SS     = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R17_TOP_VIEWS))/rtsa_channel_SS.lib
ECO_R17TOP_LIBS_FF     = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R17_TOP_VIEWS))/rtsa_channel_FF.lib
ECO_R17TOP_TOP_LAYER   = $(ECO_R16TOP_TOP_LAYER)
ECO_R17TOP_SLEW_MARGIN = $(ECO_R16TOP_SLEW_MARGIN)
ECO_R17TOP_SETUP_MARGIN = $(ECO_R16TOP_SETUP_MARGIN)
ECO_R17TOP_ENV         = ECO_BOUNDARY_HOLD=$(R17_BOUNDARY_HOLD)

# The partition is that of release 1.6, so are its registers' window
R17_SINKS_RULES ?= $(R16_SINKS_RULES)
R17_INSIDE_SS := $(R16_INSIDE_SS)
R17_INSIDE_TT := $(R16_INSIDE_TT)
R17_INSIDE_FF := $(R16_INSIDE_FF)

$(eval $(call top_layout,1.7,R17,R17TOP))
