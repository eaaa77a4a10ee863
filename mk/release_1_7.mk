# ==============================================================================
# release_1_7.mk : hand-off, checks and sign-off of release 1.7
# ==============================================================================
# Included after release_1_7.mk of tools/ and release_1_6.mk. Release 1.7
# ships the 1.6 partition (build/channel_1_6) and the top laid out again
# from the 1.7 RTL (build/top_1_7).

# ------------------------------------------------------------------------------
# Project checks on the release 1.7 layouts
# ------------------------------------------------------------------------------
# The budgets and chain lengths of release 1.6, with the 1.7 top
R17_CHECKS = CHANNEL_FINAL_NETLIST=$(R16_CH_RESULTS)/6_final.v \
  CHANNEL_FINAL_DEF=$(R16_CH_RESULTS)/6_final.def CHANNEL_FINAL_SPEF=$(R16_CH_RESULTS)/6_final.spef \
  TOP_FINAL_NETLIST=$(R17_FINAL_RESULTS)/6_final.v TOP_FINAL_DEF=$(R17_FINAL_RESULTS)/6_final.def \
  TOP_FINAL_SPEF=$(R17_FINAL_RESULTS)/6_final.spef TOP_OWN_VIEWS=$(R17_TOP_OWN_VIEWS) \
  TOP_SDC=$(R17_FUNC_SDC) TOP_FUNC_SDC=$(R17_FUNC_SDC) TOP_SHIFT_SDC=$(R17_SHIFT_SDC) \
  RESET_RTL="$(wildcard tb/models/*.sv) $(R17_TOP_RTL)" CHECKS_OUT=build/own_checks_1_7 \
  CHANNEL_CHAIN_FLOPS=$(R16_CHANNEL_CHAIN_FLOPS) TOP_OWN_CHAIN_FLOPS=$(R16_TOP_CHAIN_FLOPS) \
  HOLD_CHANNEL_BUDGETS="--budget 1.0 --class-budget scan=0.3" \
  HOLD_TOP_BUDGETS="--budget 1.02 --class-budget scan=0.09 --class-budget partition=0.69"

R17_SHIFT_PROOF = SHIFT_PROOF_CHANNEL_NETLIST=$(R16_CH_RESULTS)/6_final.v \
  SHIFT_PROOF_TOP_NETLIST=$(R17_FINAL_RESULTS)/6_final.v

# The floorplan rules on the placed 1.7 top, the top's cells without loads,
# the shift-mode exceptions proved on both final netlists and their failing
# cases, the partition's proof and its failing case, the drift run and the
# gate proof on the 1.7 RTL, and the new checks of the 1.6 and 1.7
# testbenches failing on the RTL without their repairs.
.PHONY: checks-1.7
checks-1.7: eco-top-1.7 views-top-1.7 $(R17_FUNC_SDC) $(R17_SHIFT_SDC)
	@$(MAKE) --no-print-directory checks $(R17_CHECKS); checks=$$?; \
	$(MAKE) --no-print-directory check-floorplan-top-1.7; floorplan=$$?; \
	$(MAKE) --no-print-directory check-dead-cells-top-1.7; dead=$$?; \
	$(MAKE) --no-print-directory prove-shift-exceptions-channel prove-shift-exceptions-top $(R17_SHIFT_PROOF); proof=$$?; \
	$(MAKE) --no-print-directory prove-shift-exceptions-bad $(R17_SHIFT_PROOF); proof_bad=$$?; \
	$(MAKE) --no-print-directory equiv-channel-1.6-bad; equiv=$$?; \
	$(MAKE) --no-print-directory check-drift-loss-1.7; drift=$$?; \
	$(MAKE) --no-print-directory prove-gate-1.7; gate=$$?; \
	$(MAKE) --no-print-directory check-repairs-1.6-bad; repairs=$$?; \
	$(MAKE) --no-print-directory check-repairs-1.7-bad; repairs_1_7=$$?; \
	test $$checks -eq 0 -a $$floorplan -eq 0 -a $$dead -eq 0 -a $$proof -eq 0 -a $$proof_bad -eq 0 \
	  -a $$equiv -eq 0 -a $$drift -eq 0 -a $$gate -eq 0 -a $$repairs -eq 0 -a $$repairs_1_7 -eq 0

.PHONY: check-floorplan-top-1.7 check-dead-cells-top-1.7
check-floorplan-top-1.7:
	$(MAKE) --no-print-directory check-floorplan-top TOP_PLACED_DEF=$(R17_TOP_RESULTS)/3_place.def \
	  TOP_CONFIG=$(R17_CONFIG) TOP_NETLIST=$(R17_TOP_NETLIST) TOP_CHANNEL_VIEWS=$(R17_TOP_VIEWS)

check-dead-cells-top-1.7:
	@mkdir -p build/own_checks_1_7
	$(DEAD_CHECK) --level rtsa_top --netlist $(R17_FINAL_RESULTS)/6_final.v \
	  --module $(R16_CH_RESULTS)/6_final.v --report build/own_checks_1_7/dead_cells_top.rpt

# ------------------------------------------------------------------------------
# The 1.7 RTL's long run and gate proof
# ------------------------------------------------------------------------------
.PHONY: check-drift-loss-1.7 prove-gate-1.7
check-drift-loss-1.7: source-1.7
	@$(call long_run,pass,drift_loss_1_7,$(R17_SOURCE),$(DRIFT_LOSS_ARGS),$(R17_SOURCE)/tb/rtsa_tb.sv)

prove-gate-1.7: source-1.7
	@$(MAKE) --no-print-directory prove-gate GATE_PATCHED=$(R17_SOURCE)/rtl/top/gate.sv

# ------------------------------------------------------------------------------
# The repair's failing case
# ------------------------------------------------------------------------------
# The run that holds the 1.7 testbench's new checks, on the RTL of release
# 1.6, must fail on the rule that the repair mends: an acknowledged request
# still held when the clk_cfg side leaves rst_cfg_n is taken again.
R17_TESTBENCH := $(R17_SOURCE)/tb/rtsa_tb.sv
R17_BAD_LINE  ?= section 13: rst_cfg_n 44 ns after cfg_req rose for a read of ID, kept 6 cycles past cfg_ack: the read of 0004 that followed returned 52545341, expected 00001234

.PHONY: check-repairs-1.7-bad
check-repairs-1.7-bad: source-1.6 source-1.7
	@EXPECT_LINE='$(R17_BAD_LINE)' \
	  $(call long_run,fail,repairs_1_7_resets,$(R16_SOURCE),+test=resets +seed=11 +period_ns=1.0,$(R17_TESTBENCH)) \
	  || { echo "repair's failing case: the resets run did not fail as it must on the 1.6 RTL"; exit 1; }; \
	echo "the 1.7 checks fail on the release 1.6 RTL, on their rule"

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# build/handoff gets release 1.7, with the chain order of both levels and
# the top's list of chain-end latches.
.PHONY: handoff-1.7
handoff-1.7: views-channel-1.6 handoff-sdc-channel-1.6 views-top-1.7 handoff-sdc-top-1.7
	$(call gather,$(HANDOFF),$(R16_CH_VIEWS),$(R16_CH_SDC_OUT),$(R16_CH_RESULTS)/6_final.v,\
	  $(R17_FINAL_RESULTS),$(R17_TOP_OWN_VIEWS),$(R17_TOP_SDC_OUT),$(R17_FUNC_SDC))
	cp $(R16_CH_REPORTS)/4_scan_chains.rpt $(HANDOFF)/rtsa_channel/rtsa_channel.scan_chains.txt
	cp $(R17_TOP_REPORTS)/4_scan_chains.rpt $(HANDOFF)/rtsa_top/rtsa_top.scan_chains.txt
	cp $(R17_TOP_REPORTS)/4_scan_ends.rpt $(HANDOFF)/rtsa_top/rtsa_top.scan_ends.txt

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The routed 1.7 top and its clk_core tree coloured by arrival at SS on the
# extracted wires
.PHONY: pictures-1.7
pictures-1.7: eco-top-1.7
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(R17_FINAL_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(R17_TOP_VIEWS)/rtsa_channel.lef PICTURE=$(abspath $(R17_TOP))/routed.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl > $(R17_TOP)/picture.log 2>&1
	$(MAKE) --no-print-directory clock-sinks-top-1.7
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(R17_FINAL_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(R17_TOP_VIEWS)/rtsa_channel.lef SINKS_TABLE=$(R17_TOP)/sinks/final_SS.tsv \
	  PICTURE=$(abspath $(R17_TOP))/clock_tree.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_clock_picture.tcl > $(R17_TOP)/clock_picture.log 2>&1 \
	  || { tail -5 $(R17_TOP)/clock_picture.log; false; }
	@grep -h "^clock picture" $(R17_TOP)/clock_picture.log

# ------------------------------------------------------------------------------
# Shift-mode outputs
# ------------------------------------------------------------------------------
.PHONY: shift-outputs-top-1.7
shift-outputs-top-1.7: eco-top-1.7 $(R17_SHIFT_SDC)
	@mkdir -p build/own_checks_1_7
	@for corner in SS TT FF; do \
	  SHIFT_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) CHANNEL_VIEWS=$(R17_TOP_VIEWS) \
	  TOP_DB=$(R17_FINAL_RESULTS)/6_final.odb SHIFT_SDC=$(R17_SHIFT_SDC) \
	  SHIFT_REPORT=build/own_checks_1_7/shift_outputs_$$corner.rpt \
	    $(LAYOUT) -threads $(THREADS) -exit flow/scripts/top_shift_outputs.tcl \
	    > build/own_checks_1_7/shift_outputs_$$corner.log 2>&1 \
	    || { tail -5 build/own_checks_1_7/shift_outputs_$$corner.log; exit 1; }; \
	  cat build/own_checks_1_7/shift_outputs_$$corner.rpt; \
	done
