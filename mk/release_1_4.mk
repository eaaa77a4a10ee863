# ==============================================================================
# release_1_4.mk : hand-off, checks and sign-off of release 1.4
# ==============================================================================
# Included after channel_1_4.mk, top_1_4.mk, release_1_3.mk and checks.mk.
# Release 1.4 ships the partition laid out again and the 1.2 top changed by
# ECO for it (build/channel_1_4, build/top_1_4).

HANDOFF_1_4 := build/handoff-1.4
HANDOFF_1_3 := build/handoff-1.3

# ------------------------------------------------------------------------------
# Project checks on the release 1.4 layouts
# ------------------------------------------------------------------------------
# Hold buffers are held to the release's aims: 1.0% in all and 0.3% on scan
# links in the partition, and at the top no more than release 1.3's 1.05%
# and 0.11%.
R14_CHECKS = CHANNEL_FINAL_NETLIST=$(R14_CH_RESULTS)/6_final.v \
  CHANNEL_FINAL_DEF=$(R14_CH_RESULTS)/6_final.def CHANNEL_FINAL_SPEF=$(R14_CH_RESULTS)/6_final.spef \
  TOP_FINAL_NETLIST=$(R14_TOP_RESULTS)/6_final.v TOP_FINAL_DEF=$(R14_TOP_RESULTS)/6_final.def \
  TOP_FINAL_SPEF=$(R14_TOP_RESULTS)/6_final.spef TOP_OWN_VIEWS=$(R14_TOP_OWN_VIEWS) \
  TOP_SDC=$(R14_TOP_SDC) TOP_FUNC_SDC=$(R14_TOP_SDC) \
  RESET_RTL="$(wildcard tb/models/*.sv) $(ECO_TOP_RTL)" CHECKS_OUT=build/own_checks_1_4 \
  TOP_OWN_CHAIN_FLOPS=1350,1350,1350,1348 \
  HOLD_CHANNEL_BUDGETS="--budget 1.0 --class-budget scan=0.3" \
  HOLD_TOP_BUDGETS="--budget 1.05 --class-budget scan=0.11"

# The floorplan and scan rules on the placed 1.4 partition, its pins against
# the routed 1.1 partition, its proof against the patched RTL and the
# proof's failing case, the chain 19 link before and after, the drift run
# and the gate proof.
.PHONY: checks-1.4
checks-1.4: $(R14_TOP_SDC)
	@$(MAKE) --no-print-directory checks $(R14_CHECKS); checks=$$?; \
	$(MAKE) --no-print-directory check-floorplan-channel-1.4; floorplan=$$?; \
	$(MAKE) --no-print-directory check-released-pins-1.4; pins=$$?; \
	$(MAKE) --no-print-directory equiv-channel-1.4-bad; equiv=$$?; \
	$(MAKE) --no-print-directory link-report-1.4; link=$$?; \
	$(MAKE) --no-print-directory check-drift-loss; drift=$$?; \
	$(MAKE) --no-print-directory prove-gate; gate=$$?; \
	test $$checks -eq 0 -a $$floorplan -eq 0 -a $$pins -eq 0 -a $$equiv -eq 0 -a $$link -eq 0 -a $$drift -eq 0 -a $$gate -eq 0

.PHONY: check-floorplan-channel-1.4
check-floorplan-channel-1.4:
	$(FLOORPLAN_CHECK) --level rtsa_channel --def $(R14_CH_RESULTS)/3_place.def \
	  --config $(R14_CH_CONFIG) --netlist $(ECO_CHANNEL_NETLIST)

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# handoff-1.4 keeps release 1.4 in build/handoff-1.4, with the chain order of
# both levels; handoff-1.3 keeps release 1.3 (the 1.1 partition and the 1.2
# top).
.PHONY: handoff-1.4 handoff-1.3
handoff-1.4: views-channel-1.4 handoff-sdc-channel-1.4 views-top-1.4 handoff-sdc-top-1.4
	$(call gather,$(HANDOFF_1_4),$(R14_CH_VIEWS),$(R14_CH_SDC_OUT),$(R14_CH_RESULTS)/6_final.v,\
	  $(R14_TOP_RESULTS),$(R14_TOP_OWN_VIEWS),$(R14_TOP_SDC_OUT),$(R14_TOP_SDC))
	cp $(R14_CH_REPORTS)/4_scan_chains.rpt $(HANDOFF_1_4)/rtsa_channel/rtsa_channel.scan_chains.txt
	cp $(R12_REPORTS)/4_scan_chains.rpt $(HANDOFF_1_4)/rtsa_top/rtsa_top.scan_chains.txt

handoff-1.3: eco-views-channel eco-handoff-sdc-channel views-top-1.2 handoff-sdc-top-1.2
	$(call gather,$(HANDOFF_1_3),$(ECO_CHANNEL_VIEWS),$(ECO_CHANNEL_SDC_OUT),$(ECO_CHANNEL_RESULTS)/6_final.v,\
	  $(R12_RESULTS),$(R12_TOP_VIEWS),$(R12_SDC_OUT))
	cp $(R12_REPORTS)/4_scan_chains.rpt $(HANDOFF_1_3)/rtsa_top/rtsa_top.scan_chains.txt

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The routed 1.4 partition, and the hold buffers of the 1.1 and 1.4
# partitions marked.
.PHONY: pictures-1.4
pictures-1.4: picture-channel-1.4 eco-channel
	$(call hold_picture_channel,$(ECO_CHANNEL_RESULTS)/6_final.def,$(R14_CH_BUILD)/hold_buffers_1_1.png)
	$(call hold_picture_channel,$(R14_CH_RESULTS)/6_final.def,$(R14_CH_BUILD)/hold_buffers_1_4.png)
	@grep -h "^hold picture" $(R14_CH_BUILD)/hold_buffers_1_*.png.log

#   $(call hold_picture_channel,DEF,PICTURE)
define hold_picture_channel
QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$1 PICTURE=$(abspath $2) \
MACRO_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" \
  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/hold_picture.tcl > $2.log 2>&1 \
  || { tail -5 $2.log; false; }
endef
