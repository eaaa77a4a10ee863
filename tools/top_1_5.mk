# ==============================================================================
# top_1_5.mk : the top of release 1.5, laid out again
# ==============================================================================
# Included after top_1_4.mk. The top's stages of top_flow.mk run again in a
# make of their own, on the 1.1 top netlist and the released 1.4 partition
# views, with the 1.5 layout settings, in build/top_1_5. Earlier builds are
# not touched.

R15_TOP         := build/top_1_5
R15_CONFIG      := flow/rtsa_top_1_5/config.mk
R15_TOP_WORK    := $(R15_TOP)/layout
R15_TOP_RESULTS := $(R15_TOP_WORK)/results/asap7/rtsa_top/base
R15_TOP_REPORTS := $(R15_TOP_WORK)/reports/asap7/rtsa_top/base
R15_TOP_VIEWS   := $(R15_TOP)/partition

# The pins, frozen against the routed 1.2 top, are read from its DEF.
R15_RELEASED_DEF := $(R12_RESULTS)/6_final.def

R15_MAKE = $(MAKE) --no-print-directory \
  TOP_BUILD=$(R15_TOP) TOP_CONFIG=$(R15_CONFIG) \
  TOP_NETLIST=$(ECO_TOP_NETLIST) TOP_SYNTH_TARGET=eco-synth-top \
  TOP_CHANNEL_VIEWS=$(R15_TOP_VIEWS) TOP_VIEW_TARGET=r15-partition-views \
  TOP_FUNC_SDC=$(abspath $(R14_TOP_SDC)) RELEASED_TOP_DEF=$(abspath $(R15_RELEASED_DEF)) \
  TOP_HOOKS="$(TOP_HOOKS) $(R15_PLACE_FILES)" \
  TOP_CTS_SCRIPTS="$(R15_CTS_SCRIPTS)" TOP_ROUTE_SCRIPTS="$(R15_ROUTE_SCRIPTS)"

R15_PLACE_FILES = tools/top_estimates_1_5.tcl flow/rtsa_top/config.mk flow/rtsa_top_1_2/config.mk flow/scripts/top_pins_released.tcl \
  $(R15_RELEASED_DEF) $(R14_TOP_SDC)
R15_CTS_SCRIPTS = tools/top_estimates_1_5.tcl tools/top_trunk_routing_1_5.tcl flow/rtsa_top/config.mk \
  flow/rtsa_top_1_2/config.mk $(R14_TOP_SDC) \
  $(addprefix flow/scripts/,top_cts_1_5.tcl clock_cells.tcl top_post_cts_1_5.tcl top_clock_balance.tcl \
  top_scan_order.tcl scan_order.tcl top_post_cts.tcl top_clock_report.tcl)
R15_ROUTE_SCRIPTS = tools/top_estimates_1_5.tcl flow/rtsa_top/config.mk flow/rtsa_top_1_2/config.mk $(R14_TOP_SDC) \
  flow/scripts/top_fastroute.tcl flow/scripts/top_post_route.tcl

# The released 1.4 partition views, copied in one go
.PHONY: r15-partition-views
r15-partition-views: views-channel-1.4
	$(call if_changed,$(R15_TOP)/stamps/partition-views.sha,\
	  $(addprefix $(R14_CH_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib),\
	  mkdir -p $(R15_TOP_VIEWS) && \
	  cp $(addprefix $(R14_CH_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib) $(R15_TOP_VIEWS)/ && \
	  echo "rtsa_channel 1.4 views for the 1.5 top: $(R15_TOP_VIEWS)")

.PHONY: place-top-1.5 cts-top-1.5 route-top-1.5 gds-top-1.5
place-top-1.5 cts-top-1.5 route-top-1.5 gds-top-1.5: gds-top-1.2 $(R14_TOP_SDC)
	@$(R15_MAKE) $(@:-1.5=)

# ------------------------------------------------------------------------------
# Partition inputs
# ------------------------------------------------------------------------------
# A scripted ECO stage on the routed top (eco.tcl of eco.mk) repairs hold
# into the partitions to R15_BOUNDARY_HOLD at FF on the router's extracted
# wires, which read the partition inputs up to 13.8 ps better than the
# sign-off command's: 12.4 ps of aim and 13.8 ps make 26.2, rounded up
# (specification section 13.3). It also removes any cell left without
# loads. Its result is the release's final layout.
R15_FINAL         := $(R15_TOP)/final
R15_FINAL_RESULTS := $(R15_FINAL)/results/asap7/rtsa_top/base
R15_BOUNDARY_HOLD ?= 27

ECO_R15TOP             = $(R15_FINAL)
ECO_R15TOP_RESULTS     = $(R15_FINAL_RESULTS)
ECO_R15TOP_START       = $(R15_TOP_RESULTS)/6_final.odb
ECO_R15TOP_PATCH       = flow/scripts/top_boundary_hold.tcl
ECO_R15TOP_SDC         = $(R14_TOP_SDC)
ECO_R15TOP_SPEF_SS     = $(R15_TOP_RESULTS)/6_final.spef
ECO_R15TOP_SPEF_FF     = $(R15_TOP_RESULTS)/6_final.spef
ECO_R15TOP_LIBS_SS     = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R15_TOP_VIEWS))/rtsa_channel_SS.lib
ECO_R15TOP_LIBS_FF     = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(R15_TOP_VIEWS))/rtsa_channel_FF.lib
ECO_R15TOP_TOP_LAYER   = M7
ECO_R15TOP_SLEW_MARGIN = 20
ECO_R15TOP_SETUP_MARGIN = 10
ECO_R15TOP_ENV         = ECO_BOUNDARY_HOLD=$(R15_BOUNDARY_HOLD)

R15_TOP_FINISH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(R15_CONFIG)) WORK_HOME=$(abspath $(R15_FINAL)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP_NETLIST)) CHANNEL_VIEWS=$(abspath $(R15_TOP_VIEWS)) \
  TOP_FUNC_SDC=$(abspath $(R14_TOP_SDC)) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS)

.PHONY: eco-top-1.5
eco-top-1.5: gds-top-1.5
	$(call if_changed,$(R15_TOP)/stamps/eco.sha,\
	  $(R15_TOP_RESULTS)/6_final.odb $(R15_TOP_RESULTS)/6_final.spef $(R14_TOP_SDC) $(ECO_R15TOP_PATCH) $(ECO_FLOWS) \
	  $(R15_TOP_VIEWS)/rtsa_channel_SS.lib $(R15_TOP_VIEWS)/rtsa_channel_FF.lib tools/top_1_5.mk,\
	  rm -rf $(R15_FINAL) && \
	  $(call eco_stage,R15TOP) && \
	  cp $(R15_FINAL_RESULTS)/6_1_fill.sdc $(R15_FINAL_RESULTS)/6_final.sdc && \
	  { $(R15_TOP_FINISH) do-6_report do-gds > $(R15_TOP)/final.log 2>&1 \
	    || { tail -20 $(R15_TOP)/final.log; false; }; } && \
	  grep "^eco:" $(R15_FINAL_RESULTS)/eco.log && \
	  echo "rtsa_top 1.5 final: $(R15_FINAL_RESULTS)/6_final.def $(R15_FINAL_RESULTS)/6_final.gds")

# ------------------------------------------------------------------------------
# Hand-off views of release 1.5
# ------------------------------------------------------------------------------
R15_TOP_OWN_VIEWS := $(R15_TOP)/top_views
R15_TOP_SDC_OUT   := $(R15_TOP)/handoff_sdc

.PHONY: views-top-1.5 handoff-sdc-top-1.5
views-top-1.5: eco-top-1.5
	$(call if_changed,$(R15_TOP)/stamps/views-top.sha,\
	  $(R15_FINAL_RESULTS)/6_final.odb $(R14_TOP_SDC) flow/scripts/top_views.tcl scripts/check_abstract_lef.py \
	  $(foreach corner,$(TOP_CORNERS),$(R15_TOP_VIEWS)/rtsa_channel_$(corner).lib),\
	  rm -rf $(R15_TOP_OWN_VIEWS) && mkdir -p $(R15_TOP_OWN_VIEWS) && \
	  for corner in $(TOP_CORNERS); do \
	    $(call top_view,$$corner,$(R15_TOP_OWN_VIEWS),$(R15_FINAL_RESULTS)/6_final.odb,$(R15_TOP_VIEWS),$(R14_TOP_SDC)) \
	      || { tail -20 $(R15_TOP_OWN_VIEWS)/views_$$corner.log; exit 1; }; \
	  done && \
	  { $(PYTHON) scripts/check_abstract_lef.py --lef $(R15_TOP_OWN_VIEWS)/rtsa_top.lef --macro rtsa_top \
	      > $(R15_TOP_OWN_VIEWS)/abstract_check.log; status=$$?; \
	    cat $(R15_TOP_OWN_VIEWS)/abstract_check.log; test $$status -eq 0; } && \
	  echo "rtsa_top 1.5 views: $(R15_TOP_OWN_VIEWS)")

handoff-sdc-top-1.5: views-top-1.5
	$(call if_changed,$(R15_TOP)/stamps/handoff-sdc-top.sha,\
	  $(R15_FINAL_RESULTS)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(R15_TOP_OWN_VIEWS)/rtsa_top_$(corner).spef) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(R15_TOP_VIEWS)/rtsa_channel_$(corner).lib) \
	  $(R14_TOP_SDC) constraints/rtsa_top.shift.sdc $(HANDOFF_SCRIPTS),\
	  $(call handoff_sdc,rtsa_top,$(R15_FINAL_RESULTS)/6_final.odb,$(R15_TOP_OWN_VIEWS)/rtsa_top,$(R15_TOP_SDC_OUT),$(R15_TOP_VIEWS),$(R14_TOP_SDC)) && \
	  echo "rtsa_top 1.5 hand-off SDC: $(R15_TOP_SDC_OUT)")

# ------------------------------------------------------------------------------
# Clock sinks by stage
# ------------------------------------------------------------------------------
# The top's clk_core sinks by group, at SS and FF, on the estimate after the
# tree, on the global routes and on the final routes. The partitions'
# registers lie the released window behind their clock pins, as the flat
# clock tree check reads it behind the trunk of release 1.5, whose branches
# drive the pins.
R15_SINKS_RULES ?= 1
R15_INSIDE_SS := 205.4 224.9
R15_INSIDE_TT := 160.0 183.4
R15_INSIDE_FF := 134.7 161.6

#   $(call clock_sinks,DB,WIRES,CORNER,NAME)
define clock_sinks
SINKS_RULES=$(R15_SINKS_RULES) SINKS_CORNER=$3 SINKS_WIRES=$2 TOP_DB=$1 CHANNEL_VIEWS=$(R15_TOP_VIEWS) TOP_CONSTRAINTS=$(R14_TOP_SDC) \
PARTITION_INSIDE_LOW=$(word 1,$(R15_INSIDE_$3)) PARTITION_INSIDE_HIGH=$(word 2,$(R15_INSIDE_$3)) \
SINKS_TABLE=$(R15_TOP)/sinks/$4_$3.tsv FLOW_HOME=$(FLOW_HOME) \
$(LAYOUT) -threads $(THREADS) -exit flow/scripts/top_clock_sinks.tcl > $(R15_TOP)/sinks/$4_$3.log 2>&1 \
  || { tail -5 $(R15_TOP)/sinks/$4_$3.log; false; }
endef

.PHONY: clock-sinks-top-1.5
clock-sinks-top-1.5: eco-top-1.5
	@mkdir -p $(R15_TOP)/sinks
	@$(foreach corner,SS FF,\
	  $(call clock_sinks,$(R15_TOP_RESULTS)/4_cts.odb,placement,$(corner),cts) && \
	  $(call clock_sinks,$(R15_TOP_RESULTS)/5_1_grt.odb,global_route,$(corner),grt) && \
	  $(call clock_sinks,$(R15_FINAL_RESULTS)/6_final.odb,extract,$(corner),final) &&) true
	@grep -h "^clock sinks: [SF]" $(R15_TOP)/sinks/*.log
