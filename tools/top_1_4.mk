# ==============================================================================
# top_1_4.mk : the release 1.2 top under the 1.4 partition, by ECO
# ==============================================================================
# Included after eco.mk, release_1_2.mk and channel_1_4.mk. The routed 1.2
# top reads the 1.4 partition views and the 1.4 functional constraints in
# the ECO stage of eco.mk, in build/top_1_4. The 1.2 build is not touched.

R14_TOP         := build/top_1_4
R14_TOP_VIEWS   := $(R14_TOP)/partition
R14_TOP_WORK    := $(R14_TOP)/layout
R14_TOP_RESULTS := $(R14_TOP_WORK)/results/asap7/rtsa_top/base

# Tools that read one SDC get the functional constraints and their 1.4
# addendum as one file.
R14_TOP_SDC_FILES := constraints/rtsa_top.func.sdc constraints/rtsa_top.func_1_4.sdc
R14_TOP_SDC       := $(R14_TOP)/rtsa_top.func.sdc

$(R14_TOP_SDC): $(R14_TOP_SDC_FILES)
	mkdir -p $(R14_TOP) && cat $^ > $@

# The 1.4 partition views, copied in one go
.PHONY: r14-partition-views
r14-partition-views: views-channel-1.4
	$(call if_changed,$(R14_TOP)/stamps/partition-views.sha,\
	  $(addprefix $(R14_CH_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib),\
	  mkdir -p $(R14_TOP_VIEWS) && \
	  cp $(addprefix $(R14_CH_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib) $(R14_TOP_VIEWS)/ && \
	  echo "rtsa_channel 1.4 views for the top: $(R14_TOP_VIEWS)")

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
# The edits (flow/scripts/top_eco_1_4.tcl) take the chain 19 link's buffers
# off and buffer the partition inputs that the new views leave short of
# ECO_BOUNDARY_HOLD at FF on the router's wires, which read the trunk to
# the partitions about 12 ps sooner than the sign-off command's
# (specification section 13.3). The repair rounds of eco.tcl follow.
ECO_R14TOP           = $(R14_TOP)
ECO_R14TOP_RESULTS   = $(R14_TOP_RESULTS)
ECO_R14TOP_START     = $(R12_RESULTS)/6_final.odb
ECO_R14TOP_PATCH     = flow/scripts/top_eco_1_4.tcl
ECO_R14TOP_SDC       = $(R14_TOP_SDC)
ECO_R14TOP_SPEF_SS   = $(R12_TOP_VIEWS)/rtsa_top_SS.spef
ECO_R14TOP_SPEF_FF   = $(R12_TOP_VIEWS)/rtsa_top_FF.spef
ECO_R14TOP_LIBS_SS   = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R14_TOP_VIEWS))/rtsa_channel_SS.lib
ECO_R14TOP_LIBS_FF   = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R14_TOP_VIEWS))/rtsa_channel_FF.lib
ECO_R14TOP_TOP_LAYER = M7
ECO_R14TOP_SLEW_MARGIN = 20
ECO_R14TOP_SETUP_MARGIN = 10
ECO_R14TOP_ENV       = ECO_BOUNDARY_HOLD=$(R14_BOUNDARY_HOLD)
R14_BOUNDARY_HOLD   ?= 25

R14_TOP_FINISH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(R12_CONFIG)) WORK_HOME=$(abspath $(R14_TOP_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP_NETLIST)) CHANNEL_VIEWS=$(abspath $(R14_TOP_VIEWS)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS)

.PHONY: eco-top-1.4
eco-top-1.4: gds-top-1.2 views-top-1.2 r14-partition-views $(R14_TOP_SDC)
	$(call if_changed,$(R14_TOP)/stamps/eco.sha,\
	  $(R12_RESULTS)/6_final.odb $(R14_TOP_SDC) $(ECO_R14TOP_PATCH) flow/scripts/top_boundary_hold.tcl $(ECO_FLOWS) \
	  $(ECO_R14TOP_SPEF_SS) $(ECO_R14TOP_SPEF_FF) $(R14_TOP_VIEWS)/rtsa_channel_SS.lib $(R14_TOP_VIEWS)/rtsa_channel_FF.lib \
	  tools/top_1_4.mk,\
	  rm -rf $(R14_TOP_WORK) && \
	  sha256sum $(R12_RESULTS)/6_final.def > $(R14_TOP)/start_def.sha256 && \
	  $(call eco_stage,R14TOP) && \
	  cp $(R14_TOP_RESULTS)/6_1_fill.sdc $(R14_TOP_RESULTS)/6_final.sdc && \
	  { $(R14_TOP_FINISH) do-6_report do-gds > $(R14_TOP)/finish.log 2>&1 \
	    || { tail -20 $(R14_TOP)/finish.log; false; }; } && \
	  grep "^eco:" $(R14_TOP_RESULTS)/eco.log && \
	  echo "rtsa_top 1.4 ECO: $(R14_TOP_RESULTS)/6_final.def $(R14_TOP_RESULTS)/6_final.gds")

# ------------------------------------------------------------------------------
# Hand-off views of release 1.4
# ------------------------------------------------------------------------------
R14_TOP_OWN_VIEWS := $(R14_TOP)/top_views
R14_TOP_SDC_OUT   := $(R14_TOP)/handoff_sdc

.PHONY: views-top-1.4 handoff-sdc-top-1.4
views-top-1.4: eco-top-1.4
	$(call if_changed,$(R14_TOP)/stamps/views-top.sha,\
	  $(R14_TOP_RESULTS)/6_final.odb $(R14_TOP_SDC) flow/scripts/top_views.tcl scripts/check_abstract_lef.py \
	  $(foreach corner,$(TOP_CORNERS),$(R14_TOP_VIEWS)/rtsa_channel_$(corner).lib),\
	  rm -rf $(R14_TOP_OWN_VIEWS) && mkdir -p $(R14_TOP_OWN_VIEWS) && \
	  for corner in $(TOP_CORNERS); do \
	    $(call top_view,$$corner,$(R14_TOP_OWN_VIEWS),$(R14_TOP_RESULTS)/6_final.odb,$(R14_TOP_VIEWS),$(R14_TOP_SDC)) \
	      || { tail -20 $(R14_TOP_OWN_VIEWS)/views_$$corner.log; exit 1; }; \
	  done && \
	  { $(PYTHON) scripts/check_abstract_lef.py --lef $(R14_TOP_OWN_VIEWS)/rtsa_top.lef --macro rtsa_top \
	      > $(R14_TOP_OWN_VIEWS)/abstract_check.log; status=$$?; \
	    cat $(R14_TOP_OWN_VIEWS)/abstract_check.log; test $$status -eq 0; } && \
	  echo "rtsa_top 1.4 views: $(R14_TOP_OWN_VIEWS)")

handoff-sdc-top-1.4: views-top-1.4
	$(call if_changed,$(R14_TOP)/stamps/handoff-sdc-top.sha,\
	  $(R14_TOP_RESULTS)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(R14_TOP_OWN_VIEWS)/rtsa_top_$(corner).spef) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(R14_TOP_VIEWS)/rtsa_channel_$(corner).lib) \
	  $(R14_TOP_SDC) constraints/rtsa_top.shift.sdc $(HANDOFF_SCRIPTS),\
	  $(call handoff_sdc,rtsa_top,$(R14_TOP_RESULTS)/6_final.odb,$(R14_TOP_OWN_VIEWS)/rtsa_top,$(R14_TOP_SDC_OUT),$(R14_TOP_VIEWS),$(R14_TOP_SDC)) && \
	  echo "rtsa_top 1.4 hand-off SDC: $(R14_TOP_SDC_OUT)")

# ------------------------------------------------------------------------------
# Chain 19 link
# ------------------------------------------------------------------------------
# The link from the clk_cfg lockup latch into the first clk_fab flop, its
# buffers and its checks, in each mode at FF, before (the 1.2 top with its
# constraints) and after (the 1.4 top with the 1.4 constraints).
R14_LINK := $(R14_TOP)/link

#   $(call link_report,NAME,DB,PARTITION_VIEWS,MODE,SDC)
define link_report
LINK_CORNER=FF LINK_MODE=$4 LINK_SDC=$5 TOP_DB=$2 CHANNEL_VIEWS=$3 FLOW_HOME=$(FLOW_HOME) \
  $(LAYOUT) -threads $(THREADS) -exit flow/scripts/top_cfg_fab_link.tcl > $(R14_LINK)/$1_$4_FF.log 2>&1 \
  || { tail -5 $(R14_LINK)/$1_$4_FF.log; false; }
endef

.PHONY: link-report-1.4
link-report-1.4: eco-top-1.4
	@mkdir -p $(R14_LINK)
	$(call link_report,1_2,$(R12_RESULTS)/6_final.odb,$(R12_VIEWS),func,constraints/rtsa_top.func.sdc)
	$(call link_report,1_2,$(R12_RESULTS)/6_final.odb,$(R12_VIEWS),shift,constraints/rtsa_top.shift.sdc)
	$(call link_report,1_4,$(R14_TOP_RESULTS)/6_final.odb,$(R14_TOP_VIEWS),func,$(R14_TOP_SDC))
	$(call link_report,1_4,$(R14_TOP_RESULTS)/6_final.odb,$(R14_TOP_VIEWS),shift,constraints/rtsa_top.shift.sdc)
	@grep -H -E "^link:|slack \(|^crossing" $(R14_LINK)/*.log
