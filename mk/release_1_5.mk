# ==============================================================================
# release_1_5.mk : hand-off, checks and sign-off of release 1.5
# ==============================================================================
# Included after top_1_5.mk and release_1_4.mk. Release 1.5 ships the 1.4
# partition and the top laid out again against it (build/top_1_5).

# ------------------------------------------------------------------------------
# Project checks on the release 1.5 layouts
# ------------------------------------------------------------------------------
# The top's hold buffers are held to release 1.4's figures: 1.02% in all,
# 0.09% on scan links and 0.69% on partition inputs. The partition keeps
# release 1.4's aims.
R15_CHECKS = CHANNEL_FINAL_NETLIST=$(R14_CH_RESULTS)/6_final.v \
  CHANNEL_FINAL_DEF=$(R14_CH_RESULTS)/6_final.def CHANNEL_FINAL_SPEF=$(R14_CH_RESULTS)/6_final.spef \
  TOP_FINAL_NETLIST=$(R15_FINAL_RESULTS)/6_final.v TOP_FINAL_DEF=$(R15_FINAL_RESULTS)/6_final.def \
  TOP_FINAL_SPEF=$(R15_FINAL_RESULTS)/6_final.spef TOP_OWN_VIEWS=$(R15_TOP_OWN_VIEWS) \
  TOP_SDC=$(R14_TOP_SDC) TOP_FUNC_SDC=$(R14_TOP_SDC) \
  RESET_RTL="$(wildcard tb/models/*.sv) $(ECO_TOP_RTL)" CHECKS_OUT=build/own_checks_1_5 \
  TOP_OWN_CHAIN_FLOPS=1350,1350,1350,1348 \
  HOLD_CHANNEL_BUDGETS="--budget 1.0 --class-budget scan=0.3" \
  HOLD_TOP_BUDGETS="--budget 1.02 --class-budget scan=0.09 --class-budget partition=0.69"

R15_SHIFT_PROOF = SHIFT_PROOF_CHANNEL_NETLIST=$(R14_CH_RESULTS)/6_final.v \
  SHIFT_PROOF_TOP_NETLIST=$(R15_FINAL_RESULTS)/6_final.v

# The floorplan rules on the placed 1.5 top, the top's cells without loads,
# the shift-mode exceptions proved on both final netlists and their failing
# cases, the partition's pins and proof, the drift run and the gate proof.
.PHONY: checks-1.5
checks-1.5: eco-top-1.5 views-top-1.5 $(R14_TOP_SDC)
	@$(MAKE) --no-print-directory checks $(R15_CHECKS); checks=$$?; \
	$(MAKE) --no-print-directory check-floorplan-top-1.5; floorplan=$$?; \
	$(MAKE) --no-print-directory check-dead-cells-top-1.5; dead=$$?; \
	$(MAKE) --no-print-directory prove-shift-exceptions-channel prove-shift-exceptions-top $(R15_SHIFT_PROOF); proof=$$?; \
	$(MAKE) --no-print-directory prove-shift-exceptions-bad $(R15_SHIFT_PROOF); proof_bad=$$?; \
	$(MAKE) --no-print-directory check-released-pins-1.4; pins=$$?; \
	$(MAKE) --no-print-directory equiv-channel-1.4-bad; equiv=$$?; \
	$(MAKE) --no-print-directory check-drift-loss; drift=$$?; \
	$(MAKE) --no-print-directory prove-gate; gate=$$?; \
	test $$checks -eq 0 -a $$floorplan -eq 0 -a $$dead -eq 0 -a $$proof -eq 0 -a $$proof_bad -eq 0 \
	  -a $$pins -eq 0 -a $$equiv -eq 0 -a $$drift -eq 0 -a $$gate -eq 0

.PHONY: check-floorplan-top-1.5
check-floorplan-top-1.5:
	$(MAKE) --no-print-directory check-floorplan-top TOP_PLACED_DEF=$(R15_TOP_RESULTS)/3_place.def \
	  TOP_CONFIG=$(R15_CONFIG) TOP_NETLIST=$(ECO_TOP_NETLIST) TOP_CHANNEL_VIEWS=$(R15_TOP_VIEWS)

# ------------------------------------------------------------------------------
# Cells without loads
# ------------------------------------------------------------------------------
# Every cell of the final top netlist drives a load or a port, fill, tap and
# tie cells aside. The failing case holds one buffer whose output goes
# nowhere.
DEAD_CHECK = $(PYTHON) scripts/check_dead_cells.py

.PHONY: check-dead-cells-top-1.5 check-dead-cells-bad
check-dead-cells-top-1.5:
	@mkdir -p build/own_checks_1_5
	$(DEAD_CHECK) --level rtsa_top --netlist $(R15_FINAL_RESULTS)/6_final.v \
	  --module $(R14_CH_RESULTS)/6_final.v --report build/own_checks_1_5/dead_cells_top.rpt

check-dead-cells-bad:
	$(call expect_failure,dead_cells,^FAIL  cells without loads 1,\
	  $(DEAD_CHECK) --level rtsa_top --netlist tests/cases/dead_cells/rtsa_top.v)

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# build/handoff-1.5 gets release 1.5, with the chain order of both levels.
HANDOFF_1_5 := build/handoff-1.5

.PHONY: handoff-1.5
handoff-1.5: views-channel-1.4 handoff-sdc-channel-1.4 views-top-1.5 handoff-sdc-top-1.5
	$(call gather,$(HANDOFF_1_5),$(R14_CH_VIEWS),$(R14_CH_SDC_OUT),$(R14_CH_RESULTS)/6_final.v,\
	  $(R15_FINAL_RESULTS),$(R15_TOP_OWN_VIEWS),$(R15_TOP_SDC_OUT),$(R14_TOP_SDC))
	cp $(R14_CH_REPORTS)/4_scan_chains.rpt $(HANDOFF_1_5)/rtsa_channel/rtsa_channel.scan_chains.txt
	cp $(R15_TOP_REPORTS)/4_scan_chains.rpt $(HANDOFF_1_5)/rtsa_top/rtsa_top.scan_chains.txt

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The routed 1.5 top, its clk_core tree coloured by arrival at SS on the
# extracted wires, and the hold buffers of the 1.4 and 1.5 tops marked.
.PHONY: pictures-1.5
pictures-1.5: eco-top-1.5
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(R15_FINAL_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(R15_TOP_VIEWS)/rtsa_channel.lef PICTURE=$(abspath $(R15_TOP))/routed.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl > $(R15_TOP)/picture.log 2>&1
	$(MAKE) --no-print-directory clock-sinks-top-1.5
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(R15_FINAL_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(R15_TOP_VIEWS)/rtsa_channel.lef SINKS_TABLE=$(R15_TOP)/sinks/final_SS.tsv \
	  PICTURE=$(abspath $(R15_TOP))/clock_tree.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_clock_picture.tcl > $(R15_TOP)/clock_picture.log 2>&1 \
	  || { tail -5 $(R15_TOP)/clock_picture.log; false; }
	$(call hold_picture,$(R14_TOP_RESULTS)/6_final.def,$(R14_TOP_VIEWS)/rtsa_channel.lef,$(R15_TOP)/hold_buffers_1_4.png)
	$(call hold_picture,$(R15_FINAL_RESULTS)/6_final.def,$(R15_TOP_VIEWS)/rtsa_channel.lef,$(R15_TOP)/hold_buffers_1_5.png)
	@grep -h "^hold picture\|^clock picture" $(R15_TOP)/hold_buffers_1_*.png.log $(R15_TOP)/clock_picture.log
