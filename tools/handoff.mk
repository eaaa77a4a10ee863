# ==============================================================================
# handoff.mk : hand-off SDC of both levels
# ==============================================================================
# Included after flow.mk and top_flow.mk, whose paths, views and stamps it
# uses, and beside checks.mk, whose failing-case rule it uses.

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
CHANNEL_SDC_OUT := $(BUILD)/rtsa_channel/handoff_sdc
TOP_SDC_OUT     := $(TOP_BUILD)/handoff_sdc
SDC_HELPER      := /opt/signoff/sdc.tcl
HANDOFF_SCRIPTS := flow/scripts/handoff_sdc.tcl flow/scripts/handoff_design.tcl \
                   scripts/check_handoff_sdc.tcl $(SDC_HELPER)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# One layout session writes each mode and corner from the project's SDC on
# the final layout. A clean session then reads the file back on the same
# netlist and parasitics, and must find the project's worst slack.
#   $(call handoff_env,LEVEL,DB,SPEF_PREFIX,DIR[,PARTITION_VIEWS[,FUNC_SDC[,SHIFT_SDC]]])
define handoff_env
HANDOFF_LEVEL=$1 HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DB=$2 \
HANDOFF_SPEF=$3_$$corner.spef CHANNEL_VIEWS=$(or $5,$(TOP_CHANNEL_VIEWS)) FLOW_HOME=$(FLOW_HOME) \
PROJECT_SDC=$(if $6,$$(test $$mode = func && echo $6 || echo $(or $7,constraints/$1.$$mode.sdc)),constraints/$1.$$mode.sdc) HANDOFF_SDC=$4/$1.$$mode.$$corner.sdc \
HANDOFF_FIGURES=$4/$1.$$mode.$$corner.project
endef

#   $(call handoff_sdc,LEVEL,DB,SPEF_PREFIX,DIR[,PARTITION_VIEWS[,FUNC_SDC[,SHIFT_SDC]]])
define handoff_sdc
rm -rf $4 && mkdir -p $4 && failed=0 && \
for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
  name=$4/$1.$$mode.$$corner; \
  $(call handoff_env,$1,$2,$3,$4,$5,$6,$7) $(LAYOUT) -threads $(THREADS) -exit flow/scripts/handoff_sdc.tcl \
    > $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
  $(call handoff_env,$1,$2,$3,$4,$5,$6,$7) $(LAYOUT) -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl \
    > $$name.check.log 2>&1 || failed=1; \
  grep -h "^FAIL" $$name.check.log || tail -1 $$name.check.log; \
done; done; \
test $$failed -eq 0
endef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
.PHONY: handoff-sdc-channel handoff-sdc-top
handoff-sdc-channel: views-channel
	$(call if_changed,$(BUILD)/stamps/handoff-sdc-channel.sha,\
	  $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_VIEWS)/rtsa_channel_SS.spef \
	  $(CHANNEL_VIEWS)/rtsa_channel_TT.spef $(CHANNEL_VIEWS)/rtsa_channel_FF.spef \
	  constraints/rtsa_channel.func.sdc constraints/rtsa_channel.shift.sdc $(HANDOFF_SCRIPTS),\
	  $(call handoff_sdc,rtsa_channel,$(CHANNEL_RESULTS)/6_final.odb,$(CHANNEL_VIEWS)/rtsa_channel,$(CHANNEL_SDC_OUT)) && \
	  echo "rtsa_channel hand-off SDC: $(CHANNEL_SDC_OUT)")

handoff-sdc-top: views-top
	$(call if_changed,$(TOP_BUILD)/stamps/handoff-sdc-top.sha,\
	  $(TOP_RESULTS)/6_final.odb $(TOP_OWN_VIEWS)/rtsa_top_SS.spef \
	  $(TOP_OWN_VIEWS)/rtsa_top_TT.spef $(TOP_OWN_VIEWS)/rtsa_top_FF.spef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_CHANNEL_VIEWS)/rtsa_channel_$(corner).lib) \
	  constraints/rtsa_top.func.sdc constraints/rtsa_top.shift.sdc $(HANDOFF_SCRIPTS),\
	  $(call handoff_sdc,rtsa_top,$(TOP_RESULTS)/6_final.odb,$(TOP_OWN_VIEWS)/rtsa_top,$(TOP_SDC_OUT)) && \
	  echo "rtsa_top hand-off SDC: $(TOP_SDC_OUT)")

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------
# The case counts the partition's clk_core input budget from the clock port,
# leaving out the mean arrival at its registers, so that the input paths
# gain that much slack.
HANDOFF_BAD := $(CHECKS_OUT)/bad/handoff_sdc

.PHONY: check-handoff-sdc-bad
check-handoff-sdc-bad: handoff-sdc-channel
	@mkdir -p $(HANDOFF_BAD)
	@sed '/^set_input_delay -clock clk_core -max/s/-max [0-9.]*/-max 400/' \
	  $(CHANNEL_SDC_OUT)/rtsa_channel.func.SS.sdc > $(HANDOFF_BAD)/rtsa_channel.func.SS.sdc
	$(call expect_failure,handoff_sdc_latency,^FAIL  rtsa_channel.func.SS.sdc gate_valid/setup differs,\
	  HANDOFF_LEVEL=rtsa_channel HANDOFF_CORNER=SS HANDOFF_DB=$(CHANNEL_RESULTS)/6_final.odb \
	  HANDOFF_SPEF=$(CHANNEL_VIEWS)/rtsa_channel_SS.spef FLOW_HOME=$(FLOW_HOME) \
	  HANDOFF_SDC=$(HANDOFF_BAD)/rtsa_channel.func.SS.sdc \
	  HANDOFF_FIGURES=$(CHANNEL_SDC_OUT)/rtsa_channel.func.SS.project \
	  $(LAYOUT) -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl)
