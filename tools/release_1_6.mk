# ==============================================================================
# release_1_6.mk : release 1.6, both levels laid out again from patched RTL
# ==============================================================================
# Included after eco.mk, channel_1_4.mk, top_1_4.mk, top_1_5.mk and the
# layout and proof templates. The RTL of release 1.6 is the frozen RTL with
# the patches of eco/ and then those of eco/1.6. Its partition netlist goes
# through every layout stage with the 1.4 settings, and its top netlist with
# the 1.5 settings against that partition. Earlier builds are not touched.

R16_BUILD   := build/eco_1_6
R16_SOURCE  := $(R16_BUILD)/source
R16_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.6/*.patch))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# A copy of the RTL, the testbench and the design descriptions with every
# patch applied, whose design descriptions name the copy's files.
.PHONY: source-1.6
source-1.6:
	$(call if_changed,$(R16_BUILD)/stamps/source.sha,$(ECO_SOURCE_INPUTS) $(R16_PATCHES),\
	  rm -rf $(R16_SOURCE) && mkdir -p $(R16_SOURCE) && cp -r rtl tb designs $(R16_SOURCE)/ && \
	  for patch in $(R16_PATCHES); do patch -s -p1 -d $(R16_SOURCE) < $$patch || exit 1; done && \
	  sed -i -e 's|"rtl/|"$(R16_SOURCE)/rtl/|g' -e 's|"tb/rtsa_tb.sv"|"$(R16_SOURCE)/tb/rtsa_tb.sv"|' \
	    $(R16_SOURCE)/designs/*.json && \
	  echo "patched sources of release 1.6: $(R16_SOURCE)")

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The synthesis of the patched RTL (eco.mk), in the 1.6 folders.
R16_CHANNEL_NETLIST := $(R16_BUILD)/rtsa_channel/synth/rtsa_channel.v
R16_TOP_NETLIST     := $(R16_BUILD)/rtsa_top/synth/rtsa_top.v
R16_CHANNEL_RTL      = $(sort $(wildcard $(R16_SOURCE)/rtl/common/*.sv $(R16_SOURCE)/rtl/channel/*.sv))
R16_TOP_RTL          = $(R16_CHANNEL_RTL) $(sort $(wildcard $(R16_SOURCE)/rtl/top/*.sv))

.PHONY: synth-channel-1.6 synth-top-1.6
synth-channel-1.6 synth-top-1.6: ECO_BUILD := $(R16_BUILD)
synth-channel-1.6 synth-top-1.6: ECO_SOURCE := $(R16_SOURCE)

synth-channel-1.6: source-1.6
	$(call if_changed,$(R16_BUILD)/stamps/synth-channel.sha,\
	  $(R16_BUILD)/stamps/source.sha $(CHANNEL_SDC) tools/synth.tcl,\
	  $(call eco_synthesize,rtsa_channel,$(CHANNEL_SDC),common channel))

synth-top-1.6: source-1.6
	$(call if_changed,$(R16_BUILD)/stamps/synth-top.sha,\
	  $(R16_BUILD)/stamps/source.sha $(TOP_SDC) tools/synth.tcl,\
	  $(call eco_synthesize,rtsa_top,$(TOP_SDC),common channel top,rtsa_channel))

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
# The pins are the released ones of the 1.4 layout, and the stages' scripts
# those of release 1.4.
R16_CH_BUILD         := build/channel_1_6
R16_CH_CONFIG        := flow/rtsa_channel_1_6/config.mk
R16_CH_RELEASED_PINS := $(R14_CH_RELEASED_PINS)
R16_CH_NETLIST       := $(R16_CHANNEL_NETLIST)
R16_CH_SYNTH_TARGET  := synth-channel-1.6

R16_CH_SCRIPTS       = $(R14_CH_SCRIPTS) $(R16_CH_CONFIG) flow/scripts/channel_chain_ends.tcl
R16_CH_CTS_SCRIPTS   = $(R14_CH_CTS_SCRIPTS) $(R16_CH_CONFIG)
R16_CH_ROUTE_SCRIPTS = $(R14_CH_ROUTE_SCRIPTS) $(R16_CH_CONFIG)

$(eval $(call partition_layout,1.6,R16_CH))

# The final partition proved against the 1.6 RTL, as release 1.4's
R16_CH_EQUIV         := $(EQUIV_BUILD)/rtsa_channel_1_6
R16_CH_EQUIV_BAD     := $(EQUIV_BUILD)/rtsa_channel_1_6_bad
R16_CH_EQUIV_JOB     := $(R14_CH_EQUIV_JOB)
R16_CH_EQUIV_WALL     = $(R14_EQUIV_WALL)
R16_CH_EQUIV_THREADS  = $(R14_EQUIV_THREADS)
R16_CH_RTL            = $(R16_CHANNEL_RTL)
R16_CH_SYNTH          = $(R16_BUILD)/rtsa_channel/synth

$(eval $(call partition_equiv,1.6,R16_CH))

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The 1.5 settings with the chain ends retimed after the tree. The pins,
# frozen against the routed 1.2 top, are read from its DEF. The shift
# constraints are those of release 1.5 with the 1.6 output budget after them.
R16_TOP              := build/top_1_6
R16_CONFIG           := flow/rtsa_top_1_6/config.mk
R16_MAKEFILE         := tools/release_1_6.mk tools/top_layout.mk
R16_NETLIST          := $(R16_TOP_NETLIST)
R16_SYNTH_TARGET     := synth-top-1.6
R16_FUNC_SDC         := $(R14_TOP_SDC)
R16_SHIFT_SDC        := $(R16_TOP)/rtsa_top.shift.sdc
R16_PARTITION_TARGET := views-channel-1.6
R16_PARTITION_SOURCE := $(R16_CH_VIEWS)
R16_RELEASED_DEF     := $(R12_RESULTS)/6_final.def
R16_RELEASED_TARGET  := gds-top-1.2

$(R16_SHIFT_SDC): constraints/rtsa_top.shift.sdc constraints/rtsa_top.shift_1_6.sdc
	mkdir -p $(R16_TOP) && cat $^ > $@

R16_PLACE_FILES   = $(R15_PLACE_FILES) flow/rtsa_top_1_5/config.mk
R16_CTS_SCRIPTS   = $(R15_CTS_SCRIPTS) flow/rtsa_top_1_5/config.mk \
  $(addprefix flow/scripts/,top_post_cts_1_6.tcl top_scan_ends.tcl)
R16_ROUTE_SCRIPTS = $(R15_ROUTE_SCRIPTS) flow/rtsa_top_1_5/config.mk

# The ECO stage at the partition inputs, as release 1.5's
R16_BOUNDARY_HOLD ?= $(R15_BOUNDARY_HOLD)

ECO_R16TOP             = $(R16_FINAL)
ECO_R16TOP_RESULTS     = $(R16_FINAL_RESULTS)
ECO_R16TOP_START       = $(R16_TOP_RESULTS)/6_final.odb
ECO_R16TOP_PATCH       = flow/scripts/top_boundary_hold.tcl
ECO_R16TOP_SDC         = $(R16_FUNC_SDC)
ECO_R16TOP_SPEF_SS     = $(R16_TOP_RESULTS)/6_final.spef
ECO_R16TOP_SPEF_FF     = $(R16_TOP_RESULTS)/6_final.spef
ECO_R16TOP_LIBS_SS     = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R16_TOP_VIEWS))/rtsa_channel_SS.lib
ECO_R16TOP_LIBS_FF     = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R16_TOP_VIEWS))/rtsa_channel_FF.lib
ECO_R16TOP_TOP_LAYER   = M7
ECO_R16TOP_SLEW_MARGIN = 20
ECO_R16TOP_SETUP_MARGIN = 10
ECO_R16TOP_ENV         = ECO_BOUNDARY_HOLD=$(R16_BOUNDARY_HOLD)

# The 1.6 partition's registers behind its clock pins, by the flat clock
# tree check on the release layouts (run r32)
R16_SINKS_RULES ?= 1
R16_INSIDE_SS := 199.2 225.5
R16_INSIDE_TT := 156.5 175.1
R16_INSIDE_FF := 131.9 150.3

$(eval $(call top_layout,1.6,R16,R16TOP))
