# ==============================================================================
# release_1_6.mk : hand-off, checks and sign-off of release 1.6
# ==============================================================================
# Included after release_1_6.mk of tools/ and release_1_5.mk. Release 1.6
# ships the partition and the top laid out again from the 1.6 RTL
# (build/channel_1_6, build/top_1_6).

# ------------------------------------------------------------------------------
# Project checks on the release 1.6 layouts
# ------------------------------------------------------------------------------
# Hold buffers are held to the aims of release 1.5: at the top 1.02% in all,
# 0.09% on scan links and 0.69% on partition inputs, in the partition 1.0%
# in all and 0.3% on scan links.
R16_CHECKS = CHANNEL_FINAL_NETLIST=$(R16_CH_RESULTS)/6_final.v \
  CHANNEL_FINAL_DEF=$(R16_CH_RESULTS)/6_final.def CHANNEL_FINAL_SPEF=$(R16_CH_RESULTS)/6_final.spef \
  TOP_FINAL_NETLIST=$(R16_FINAL_RESULTS)/6_final.v TOP_FINAL_DEF=$(R16_FINAL_RESULTS)/6_final.def \
  TOP_FINAL_SPEF=$(R16_FINAL_RESULTS)/6_final.spef TOP_OWN_VIEWS=$(R16_TOP_OWN_VIEWS) \
  TOP_SDC=$(R16_FUNC_SDC) TOP_FUNC_SDC=$(R16_FUNC_SDC) TOP_SHIFT_SDC=$(R16_SHIFT_SDC) \
  RESET_RTL="$(wildcard tb/models/*.sv) $(R16_TOP_RTL)" CHECKS_OUT=build/own_checks_1_6 \
  CHANNEL_CHAIN_FLOPS=$(R16_CHANNEL_CHAIN_FLOPS) TOP_OWN_CHAIN_FLOPS=$(R16_TOP_CHAIN_FLOPS) \
  HOLD_CHANNEL_BUDGETS="--budget 1.0 --class-budget scan=0.3" \
  HOLD_TOP_BUDGETS="--budget 1.02 --class-budget scan=0.09 --class-budget partition=0.69"

# The chains' flops, latches aside (specification section 11). The 1.6
# partition has 40 flops more than release 1.4's, and the top the 5,398 of
# release 1.5.
R16_CHANNEL_CHAIN_FLOPS := 1266,1266,1266,1265
R16_TOP_CHAIN_FLOPS     := 1350,1350,1350,1348

R16_SHIFT_PROOF = SHIFT_PROOF_CHANNEL_NETLIST=$(R16_CH_RESULTS)/6_final.v \
  SHIFT_PROOF_TOP_NETLIST=$(R16_FINAL_RESULTS)/6_final.v

# The floorplan rules on the placed 1.6 top, the top's cells without loads,
# the shift-mode exceptions proved on both final netlists and their failing
# cases, the partition's proof and its failing case, the drift run and the
# gate proof on the 1.6 RTL, and the new checks of the 1.6 testbench failing
# on the RTL without the 1.6 repairs.
.PHONY: checks-1.6
checks-1.6: eco-top-1.6 views-top-1.6 $(R16_FUNC_SDC) $(R16_SHIFT_SDC)
	@$(MAKE) --no-print-directory checks $(R16_CHECKS); checks=$$?; \
	$(MAKE) --no-print-directory check-floorplan-top-1.6; floorplan=$$?; \
	$(MAKE) --no-print-directory check-dead-cells-top-1.6; dead=$$?; \
	$(MAKE) --no-print-directory prove-shift-exceptions-channel prove-shift-exceptions-top $(R16_SHIFT_PROOF); proof=$$?; \
	$(MAKE) --no-print-directory prove-shift-exceptions-bad $(R16_SHIFT_PROOF); proof_bad=$$?; \
	$(MAKE) --no-print-directory equiv-channel-1.6-bad; equiv=$$?; \
	$(MAKE) --no-print-directory check-drift-loss-1.6; drift=$$?; \
	$(MAKE) --no-print-directory prove-gate-1.6; gate=$$?; \
	$(MAKE) --no-print-directory check-repairs-1.6-bad; repairs=$$?; \
	test $$checks -eq 0 -a $$floorplan -eq 0 -a $$dead -eq 0 -a $$proof -eq 0 -a $$proof_bad -eq 0 \
	  -a $$equiv -eq 0 -a $$drift -eq 0 -a $$gate -eq 0 -a $$repairs -eq 0

.PHONY: check-floorplan-top-1.6 check-dead-cells-top-1.6
check-floorplan-top-1.6:
	$(MAKE) --no-print-directory check-floorplan-top TOP_PLACED_DEF=$(R16_TOP_RESULTS)/3_place.def \
	  TOP_CONFIG=$(R16_CONFIG) TOP_NETLIST=$(R16_TOP_NETLIST) TOP_CHANNEL_VIEWS=$(R16_TOP_VIEWS)

check-dead-cells-top-1.6:
	@mkdir -p build/own_checks_1_6
	$(DEAD_CHECK) --level rtsa_top --netlist $(R16_FINAL_RESULTS)/6_final.v \
	  --module $(R16_CH_RESULTS)/6_final.v --report build/own_checks_1_6/dead_cells_top.rpt

# ------------------------------------------------------------------------------
# The 1.6 RTL's long run and gate proof
# ------------------------------------------------------------------------------
# The drift run and the gate proof of release 1.3, on the 1.6 sources.
.PHONY: check-drift-loss-1.6 prove-gate-1.6
check-drift-loss-1.6: source-1.6
	@$(call long_run,pass,drift_loss_1_6,$(R16_SOURCE),$(DRIFT_LOSS_ARGS),$(R16_SOURCE)/tb/rtsa_tb.sv)

# ------------------------------------------------------------------------------
# The repairs' failing case
# ------------------------------------------------------------------------------
# The four runs that hold the 1.6 testbench's new checks, on the RTL of
# release 1.5 (the patches of eco/ alone), must each fail on the rule that
# its repair mends: a read acknowledged with data that a reset cleared
# (resets), a message after a sample reset whose windows are never placed
# (sample_reset), a window left unopened after a re-placement (ssb_start)
# and the last of a burst of start counts placed late (races).
R16_TESTBENCH := $(R16_SOURCE)/tb/rtsa_tb.sv

.PHONY: check-repairs-1.6-bad
check-repairs-1.6-bad: source-1.6 eco-source
	@failed=""; \
	EXPECT_LINE='section 3\.1: .*cfg_rdata 00000000' \
	  $(call long_run,fail,repairs_resets,$(ECO_SOURCE),+test=resets +seed=11 +period_ns=1.0,$(R16_TESTBENCH)) \
	  || failed="$$failed resets"; \
	EXPECT_LINE='section 6: .*STATUS\.placed is 0' \
	  $(call long_run,fail,repairs_sample_reset,$(ECO_SOURCE),+test=sample_reset +seed=13 +period_ns=1.0,$(R16_TESTBENCH)) \
	  || failed="$$failed sample_reset"; \
	EXPECT_LINE='section 3\.8: .*breaks neither overrun rule' \
	  $(call long_run,fail,repairs_ssb_start,$(ECO_SOURCE),+test=ssb_start +case=ssb_start +period_ns=1.0,$(R16_TESTBENCH)) \
	  || failed="$$failed ssb_start"; \
	EXPECT_LINE='section 3\.3: .*was not opened' \
	  $(call long_run,fail,repairs_races,$(ECO_SOURCE),+test=races +seed=17 +period_ns=1.0,$(R16_TESTBENCH)) \
	  || failed="$$failed races"; \
	if [ -n "$$failed" ]; then echo "repairs' failing case: not failed as it must:$$failed"; exit 1; fi; \
	echo "the 1.6 checks fail on the release 1.5 RTL, each on its rule"

prove-gate-1.6: source-1.6
	@$(MAKE) --no-print-directory prove-gate GATE_PATCHED=$(R16_SOURCE)/rtl/top/gate.sv

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# build/handoff-1.6 gets release 1.6, with the chain order of both levels
# and the top's list of chain-end latches.
HANDOFF_1_6 := build/handoff-1.6

.PHONY: handoff-1.6
handoff-1.6: views-channel-1.6 handoff-sdc-channel-1.6 views-top-1.6 handoff-sdc-top-1.6
	$(call gather,$(HANDOFF_1_6),$(R16_CH_VIEWS),$(R16_CH_SDC_OUT),$(R16_CH_RESULTS)/6_final.v,\
	  $(R16_FINAL_RESULTS),$(R16_TOP_OWN_VIEWS),$(R16_TOP_SDC_OUT),$(R16_FUNC_SDC))
	cp $(R16_CH_REPORTS)/4_scan_chains.rpt $(HANDOFF_1_6)/rtsa_channel/rtsa_channel.scan_chains.txt
	cp $(R16_TOP_REPORTS)/4_scan_chains.rpt $(HANDOFF_1_6)/rtsa_top/rtsa_top.scan_chains.txt
	cp $(R16_TOP_REPORTS)/4_scan_ends.rpt $(HANDOFF_1_6)/rtsa_top/rtsa_top.scan_ends.txt

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The routed 1.6 top and its clk_core tree coloured by arrival at SS on the
# extracted wires, and the routed 1.6 partition.
.PHONY: pictures-1.6
pictures-1.6: eco-top-1.6 picture-channel-1.6
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(R16_FINAL_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(R16_TOP_VIEWS)/rtsa_channel.lef PICTURE=$(abspath $(R16_TOP))/routed.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl > $(R16_TOP)/picture.log 2>&1
	$(MAKE) --no-print-directory clock-sinks-top-1.6
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(R16_FINAL_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(R16_TOP_VIEWS)/rtsa_channel.lef SINKS_TABLE=$(R16_TOP)/sinks/final_SS.tsv \
	  PICTURE=$(abspath $(R16_TOP))/clock_tree.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_clock_picture.tcl > $(R16_TOP)/clock_picture.log 2>&1 \
	  || { tail -5 $(R16_TOP)/clock_picture.log; false; }
	@grep -h "^clock picture" $(R16_TOP)/clock_picture.log

# ------------------------------------------------------------------------------
# Shift-mode outputs
# ------------------------------------------------------------------------------
# How long each group of the 1.6 top's outputs holds after the scan_clk edge,
# at each corner, on the layout tool's extraction of the final top.
.PHONY: shift-outputs-top-1.6
shift-outputs-top-1.6: eco-top-1.6 $(R16_SHIFT_SDC)
	@mkdir -p build/own_checks_1_6
	@for corner in SS TT FF; do \
	  SHIFT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) CHANNEL_VIEWS=$(R16_TOP_VIEWS) \
	  TOP_DB=$(R16_FINAL_RESULTS)/6_final.odb SHIFT_SDC=$(R16_SHIFT_SDC) \
	  SHIFT_REPORT=build/own_checks_1_6/shift_outputs_$$corner.rpt \
	    $(LAYOUT) -threads $(THREADS) -exit flow/scripts/top_shift_outputs.tcl \
	    > build/own_checks_1_6/shift_outputs_$$corner.log 2>&1 \
	    || { tail -5 build/own_checks_1_6/shift_outputs_$$corner.log; exit 1; }; \
	  cat build/own_checks_1_6/shift_outputs_$$corner.rpt; \
	done
