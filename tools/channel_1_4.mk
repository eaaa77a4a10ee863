# ==============================================================================
# channel_1_4.mk : the partition of release 1.4, laid out again
# ==============================================================================
# Included after flow.mk, handoff.mk and eco.mk. The partition's netlist of
# releases 1.1 to 1.3 (the patched RTL synthesized, eco-synth-channel) goes
# through every layout stage again with the 1.4 settings, in
# build/channel_1_4. Each stage starts from the stamped stage before it, and
# the 1.0 to 1.3 builds are not touched.

R14_CH_BUILD   := build/channel_1_4
R14_CH_CONFIG  := flow/rtsa_channel_1_4/config.mk
R14_CH_WORK    := $(R14_CH_BUILD)/layout
R14_CH_RESULTS := $(R14_CH_WORK)/results/asap7/rtsa_channel/base
R14_CH_REPORTS := $(R14_CH_WORK)/reports/asap7/rtsa_channel/base
R14_CH_LOGS    := $(R14_CH_WORK)/logs/asap7/rtsa_channel/base

# The pins are those of the routed 1.1 partition, kept in the settings'
# folder, so that the layout does not wait for that partition.
# check-released-pins-1.4 holds the copy to the routed 1.1 DEF.
R14_CH_RELEASED_PINS := $(dir $(R14_CH_CONFIG))released_pins.def

R14_CH_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(R14_CH_CONFIG)) \
  WORK_HOME=$(abspath $(R14_CH_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_CHANNEL_NETLIST)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
R14_CH_STAGES = $(R14_CH_FLOW) \
  -o $(abspath $(R14_CH_RESULTS))/1_2_yosys.v -o $(abspath $(R14_CH_RESULTS))/1_2_yosys.sdc

R14_CH_SCRIPTS = $(CHANNEL_CONFIG) $(R14_CH_CONFIG) $(CHANNEL_SCRIPTS) \
  $(addprefix flow/scripts/,top_pins_released.tcl scan_stitch_supplied.tcl)
R14_CH_CTS_SCRIPTS = $(R14_CH_SCRIPTS) \
  $(addprefix flow/scripts/,scan_order.tcl channel_post_cts_1_4.tcl)
R14_CH_ROUTE_SCRIPTS = $(R14_CH_SCRIPTS) \
  $(addprefix flow/scripts/,channel_grt_margin_1_4.tcl) tools/channel_post_route_1_4.tcl

#   $(call r14_stage,TARGET,LOG)
define r14_stage
{ $(R14_CH_STAGES) $1 > $(R14_CH_BUILD)/$2.log 2>&1 || { tail -20 $(R14_CH_BUILD)/$2.log; false; }; }
endef

.PHONY: place-channel-1.4 cts-channel-1.4 route-channel-1.4 gds-channel-1.4
place-channel-1.4: eco-synth-channel
	$(call if_changed,$(R14_CH_BUILD)/stamps/place.sha,\
	  $(ECO_CHANNEL_NETLIST) $(R14_CH_RELEASED_PINS) $(CHANNEL_SDC) $(R14_CH_SCRIPTS),\
	  rm -rf $(R14_CH_WORK) $(addprefix $(R14_CH_BUILD)/stamps/,cts.sha route.sha gds.sha) && \
	  mkdir -p $(R14_CH_BUILD) && \
	  { $(R14_CH_FLOW) place > $(R14_CH_BUILD)/place.log 2>&1 || { tail -20 $(R14_CH_BUILD)/place.log; false; }; } && \
	  echo "rtsa_channel 1.4 placed: $(R14_CH_RESULTS)/3_place.odb")

cts-channel-1.4: place-channel-1.4
	$(call if_changed,$(R14_CH_BUILD)/stamps/cts.sha,\
	  $(R14_CH_RESULTS)/3_place.odb $(CHANNEL_SDC) $(R14_CH_CTS_SCRIPTS),\
	  rm -f $(R14_CH_RESULTS)/[456]_* $(addprefix $(R14_CH_BUILD)/stamps/,route.sha gds.sha) && \
	  $(call r14_stage,cts,cts) && \
	  echo "rtsa_channel 1.4 clock tree: $(R14_CH_RESULTS)/4_cts.odb")

route-channel-1.4: cts-channel-1.4
	$(call if_changed,$(R14_CH_BUILD)/stamps/route.sha,\
	  $(R14_CH_RESULTS)/4_cts.odb $(CHANNEL_SDC) $(R14_CH_ROUTE_SCRIPTS),\
	  rm -f $(R14_CH_RESULTS)/[56]_* $(R14_CH_BUILD)/stamps/gds.sha && \
	  $(call r14_stage,route,route) && \
	  echo "rtsa_channel 1.4 routed: $(R14_CH_RESULTS)/5_route.odb")

gds-channel-1.4: route-channel-1.4
	$(call if_changed,$(R14_CH_BUILD)/stamps/gds.sha,\
	  $(R14_CH_RESULTS)/5_route.odb,\
	  rm -f $(R14_CH_RESULTS)/6_* && \
	  $(call r14_stage,finish,finish) && \
	  echo "rtsa_channel 1.4 final: $(R14_CH_RESULTS)/6_final.def $(R14_CH_RESULTS)/6_final.gds")

# ------------------------------------------------------------------------------
# Hand-off views and pictures of the 1.4 partition
# ------------------------------------------------------------------------------
# One layout session a corner, as for the earlier releases.
R14_CH_VIEWS   := $(R14_CH_BUILD)/views
R14_CH_SDC_OUT := $(R14_CH_BUILD)/handoff_sdc

.PHONY: views-channel-1.4 handoff-sdc-channel-1.4 shift-check-channel-1.4 picture-channel-1.4
views-channel-1.4: gds-channel-1.4
	$(call if_changed,$(R14_CH_BUILD)/stamps/views.sha,\
	  $(R14_CH_RESULTS)/6_final.def $(R14_CH_RESULTS)/6_final.gds $(CHANNEL_SDC) flow/scripts/channel_views.tcl,\
	  rm -rf $(R14_CH_VIEWS) && mkdir -p $(R14_CH_VIEWS) && \
	  for corner in $(CHANNEL_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(R14_CH_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    CHANNEL_DEF=$(R14_CH_RESULTS)/6_final.def CHANNEL_SDC=$(CHANNEL_SDC) \
	    $(LAYOUT) -threads $(THREADS) -exit flow/scripts/channel_views.tcl \
	      > $(R14_CH_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	  done && \
	  cp $(R14_CH_RESULTS)/6_final.gds $(R14_CH_VIEWS)/rtsa_channel.gds && \
	  echo "rtsa_channel 1.4 views: $(R14_CH_VIEWS)")

handoff-sdc-channel-1.4: views-channel-1.4
	$(call if_changed,$(R14_CH_BUILD)/stamps/handoff-sdc.sha,\
	  $(R14_CH_RESULTS)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(R14_CH_VIEWS)/rtsa_channel_$(corner).spef) \
	  constraints/rtsa_channel.func.sdc constraints/rtsa_channel.shift.sdc $(HANDOFF_SCRIPTS),\
	  $(call handoff_sdc,rtsa_channel,$(R14_CH_RESULTS)/6_final.odb,$(R14_CH_VIEWS)/rtsa_channel,$(R14_CH_SDC_OUT)) && \
	  echo "rtsa_channel 1.4 hand-off SDC: $(R14_CH_SDC_OUT)")

shift-check-channel-1.4: views-channel-1.4
	VIEW_CORNER=FF FLOW_HOME=$(FLOW_HOME) SHIFT_SDC=$(CHANNEL_SHIFT_SDC) \
	CHANNEL_DEF=$(R14_CH_RESULTS)/6_final.def CHANNEL_SPEF=$(R14_CH_VIEWS)/rtsa_channel_FF.spef \
	  $(LAYOUT) -threads $(THREADS) -exit flow/scripts/channel_shift_check.tcl \
	  > $(R14_CH_VIEWS)/shift_check_FF.log 2>&1
	grep -A2 "^shift check" $(R14_CH_VIEWS)/shift_check_FF.log

picture-channel-1.4: gds-channel-1.4
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	CHANNEL_DEF=$(R14_CH_RESULTS)/6_final.def PICTURE=$(abspath $(R14_CH_BUILD))/routed.png \
	  openroad -exit flow/scripts/channel_picture.tcl > $(R14_CH_BUILD)/picture.log 2>&1
	@echo "rtsa_channel 1.4 picture: $(R14_CH_BUILD)/routed.png"

# ------------------------------------------------------------------------------
# Released pins
# ------------------------------------------------------------------------------
# The committed pins must equal those of the routed 1.1 partition. The
# failing case compares them with the top's pins.
.PHONY: check-released-pins-1.4 check-released-pins-bad
check-released-pins-1.4: eco-channel
	$(PYTHON) scripts/released_pins.py --def $(ECO_CHANNEL_RESULTS)/6_final.def \
	  --source "the routed release 1.1 partition" --check $(R14_CH_RELEASED_PINS)

check-released-pins-bad:
	@$(PYTHON) scripts/released_pins.py --def tests/cases/floorplan_bad/rtsa_top.def \
	  --source "the routed release 1.1 partition" --check $(R14_CH_RELEASED_PINS); status=$$?; \
	if [ $$status -eq 1 ]; then echo "other pins rejected as expected"; else echo "other pins: exit $$status"; exit 1; fi
