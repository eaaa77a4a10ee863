# ==============================================================================
# partition_layout.mk : partition layout stages, views and picture
# ==============================================================================
# $(eval $(call partition_layout,RELEASE,PREFIX)) makes the targets place-,
# cts-, route-, gds-, views-, handoff-sdc-, shift-check- and picture-channel-
# RELEASE in PREFIX_BUILD. The netlist PREFIX_NETLIST, made by
# PREFIX_SYNTH_TARGET, goes through every layout stage with the settings
# PREFIX_CONFIG, the pins PREFIX_RELEASED_PINS and the stage scripts
# PREFIX_SCRIPTS, PREFIX_CTS_SCRIPTS and PREFIX_ROUTE_SCRIPTS. Each stage
# starts from the stamped stage before it.

define partition_layout
$(2)_WORK    := $$($(2)_BUILD)/layout
$(2)_RESULTS := $$($(2)_WORK)/results/asap7/rtsa_channel/base
$(2)_REPORTS := $$($(2)_WORK)/reports/asap7/rtsa_channel/base
$(2)_LOGS    := $$($(2)_WORK)/logs/asap7/rtsa_channel/base

$(2)_FLOW = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$($(2)_CONFIG)) \
  WORK_HOME=$$(abspath $$($(2)_WORK)) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(2)_NETLIST)) \
  OPENROAD_EXE=$$(LAYOUT) NUM_CORES=$$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
$(2)_STAGES = $$($(2)_FLOW) \
  -o $$(abspath $$($(2)_RESULTS))/1_2_yosys.v -o $$(abspath $$($(2)_RESULTS))/1_2_yosys.sdc

#   $$(call $(2)_stage,TARGET,LOG)
define $(2)_stage
{ $$($(2)_STAGES) $$1 > $$($(2)_BUILD)/$$2.log 2>&1 || { tail -20 $$($(2)_BUILD)/$$2.log; false; }; }
endef

.PHONY: place-channel-$(1) cts-channel-$(1) route-channel-$(1) gds-channel-$(1)
place-channel-$(1): $$($(2)_SYNTH_TARGET)
	$$(call if_changed,$$($(2)_BUILD)/stamps/place.sha,\
	  $$($(2)_NETLIST) $$($(2)_RELEASED_PINS) $$(CHANNEL_SDC) $$($(2)_SCRIPTS),\
	  rm -rf $$($(2)_WORK) $$(addprefix $$($(2)_BUILD)/stamps/,cts.sha route.sha gds.sha) && \
	  mkdir -p $$($(2)_BUILD) && \
	  { $$($(2)_FLOW) place > $$($(2)_BUILD)/place.log 2>&1 || { tail -20 $$($(2)_BUILD)/place.log; false; }; } && \
	  echo "rtsa_channel $(1) placed: $$($(2)_RESULTS)/3_place.odb")

cts-channel-$(1): place-channel-$(1)
	$$(call if_changed,$$($(2)_BUILD)/stamps/cts.sha,\
	  $$($(2)_RESULTS)/3_place.odb $$(CHANNEL_SDC) $$($(2)_CTS_SCRIPTS),\
	  rm -f $$($(2)_RESULTS)/[456]_* $$(addprefix $$($(2)_BUILD)/stamps/,route.sha gds.sha) && \
	  $$(call $(2)_stage,cts,cts) && \
	  echo "rtsa_channel $(1) clock tree: $$($(2)_RESULTS)/4_cts.odb")

route-channel-$(1): cts-channel-$(1)
	$$(call if_changed,$$($(2)_BUILD)/stamps/route.sha,\
	  $$($(2)_RESULTS)/4_cts.odb $$(CHANNEL_SDC) $$($(2)_ROUTE_SCRIPTS),\
	  rm -f $$($(2)_RESULTS)/[56]_* $$($(2)_BUILD)/stamps/gds.sha && \
	  $$(call $(2)_stage,route,route) && \
	  echo "rtsa_channel $(1) routed: $$($(2)_RESULTS)/5_route.odb")

gds-channel-$(1): route-channel-$(1)
	$$(call if_changed,$$($(2)_BUILD)/stamps/gds.sha,\
	  $$($(2)_RESULTS)/5_route.odb,\
	  rm -f $$($(2)_RESULTS)/6_* && \
	  $$(call $(2)_stage,finish,finish) && \
	  echo "rtsa_channel $(1) final: $$($(2)_RESULTS)/6_final.def $$($(2)_RESULTS)/6_final.gds")

# ------------------------------------------------------------------------------
# Hand-off views and pictures of the $(1) partition
# ------------------------------------------------------------------------------
# One layout session a corner, as for the earlier releases.
$(2)_VIEWS   := $$($(2)_BUILD)/views
$(2)_SDC_OUT := $$($(2)_BUILD)/handoff_sdc

.PHONY: views-channel-$(1) handoff-sdc-channel-$(1) shift-check-channel-$(1) picture-channel-$(1)
views-channel-$(1): gds-channel-$(1)
	$$(call if_changed,$$($(2)_BUILD)/stamps/views.sha,\
	  $$($(2)_RESULTS)/6_final.def $$($(2)_RESULTS)/6_final.gds $$(CHANNEL_SDC) flow/scripts/channel_views.tcl,\
	  rm -rf $$($(2)_VIEWS) && mkdir -p $$($(2)_VIEWS) && \
	  for corner in $$(CHANNEL_CORNERS); do \
	    VIEW_CORNER=$$$$corner VIEW_DIR=$$($(2)_VIEWS) FLOW_HOME=$$(FLOW_HOME) \
	    CHANNEL_DEF=$$($(2)_RESULTS)/6_final.def CHANNEL_SDC=$$(CHANNEL_SDC) \
	    $$(LAYOUT) -threads $$(THREADS) -exit flow/scripts/channel_views.tcl \
	      > $$($(2)_VIEWS)/views_$$$$corner.log 2>&1 || exit 1; \
	  done && \
	  cp $$($(2)_RESULTS)/6_final.gds $$($(2)_VIEWS)/rtsa_channel.gds && \
	  echo "rtsa_channel $(1) views: $$($(2)_VIEWS)")

handoff-sdc-channel-$(1): views-channel-$(1)
	$$(call if_changed,$$($(2)_BUILD)/stamps/handoff-sdc.sha,\
	  $$($(2)_RESULTS)/6_final.odb $$(foreach corner,$$(HANDOFF_CORNERS),$$($(2)_VIEWS)/rtsa_channel_$$(corner).spef) \
	  constraints/rtsa_channel.func.sdc constraints/rtsa_channel.shift.sdc $$(HANDOFF_SCRIPTS),\
	  $$(call handoff_sdc,rtsa_channel,$$($(2)_RESULTS)/6_final.odb,$$($(2)_VIEWS)/rtsa_channel,$$($(2)_SDC_OUT)) && \
	  echo "rtsa_channel $(1) hand-off SDC: $$($(2)_SDC_OUT)")

shift-check-channel-$(1): views-channel-$(1)
	VIEW_CORNER=FF FLOW_HOME=$$(FLOW_HOME) SHIFT_SDC=$$(CHANNEL_SHIFT_SDC) \
	CHANNEL_DEF=$$($(2)_RESULTS)/6_final.def CHANNEL_SPEF=$$($(2)_VIEWS)/rtsa_channel_FF.spef \
	  $$(LAYOUT) -threads $$(THREADS) -exit flow/scripts/channel_shift_check.tcl \
	  > $$($(2)_VIEWS)/shift_check_FF.log 2>&1
	grep -A2 "^shift check" $$($(2)_VIEWS)/shift_check_FF.log

picture-channel-$(1): gds-channel-$(1)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$$(FLOW_HOME) \
	CHANNEL_DEF=$$($(2)_RESULTS)/6_final.def PICTURE=$$(abspath $$($(2)_BUILD))/routed.png \
	  openroad -exit flow/scripts/channel_picture.tcl > $$($(2)_BUILD)/picture.log 2>&1
	@echo "rtsa_channel $(1) picture: $$($(2)_BUILD)/routed.png"
endef
