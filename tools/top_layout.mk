# ==============================================================================
# top_layout.mk : a top laid out again, its ECO stage, views and clock sinks
# ==============================================================================
# $(eval $(call top_layout,RELEASE,PREFIX,ECO_LEVEL)) makes place-, cts-,
# route- and gds-top-RELEASE, the ECO stage eco-top-RELEASE, and views-,
# handoff-sdc- and clock-sinks-top-RELEASE. The top's stages of top_flow.mk
# run in a make of their own in PREFIX_TOP, on PREFIX_NETLIST (made by
# PREFIX_SYNTH_TARGET) and the partition views in PREFIX_PARTITION_SOURCE
# (made by PREFIX_PARTITION_TARGET), with the settings PREFIX_CONFIG, the
# pins of PREFIX_RELEASED_DEF (made by PREFIX_RELEASED_TARGET), the
# constraints PREFIX_FUNC_SDC and PREFIX_SHIFT_SDC, and the stage inputs
# PREFIX_PLACE_FILES, PREFIX_CTS_SCRIPTS and PREFIX_ROUTE_SCRIPTS. The ECO
# stage reads ECO_<ECO_LEVEL>_* and its stamp PREFIX_MAKEFILE. The clock
# sink tables read PREFIX_SINKS_RULES and PREFIX_INSIDE_<CORNER>.

define top_layout
$(2)_TOP_WORK    := $$($(2)_TOP)/layout
$(2)_TOP_RESULTS := $$($(2)_TOP_WORK)/results/asap7/rtsa_top/base
$(2)_TOP_REPORTS := $$($(2)_TOP_WORK)/reports/asap7/rtsa_top/base
$(2)_TOP_VIEWS   := $$($(2)_TOP)/partition

$(2)_MAKE = $$(MAKE) --no-print-directory \
  TOP_BUILD=$$($(2)_TOP) TOP_CONFIG=$$($(2)_CONFIG) \
  TOP_NETLIST=$$($(2)_NETLIST) TOP_SYNTH_TARGET=$$($(2)_SYNTH_TARGET) \
  TOP_CHANNEL_VIEWS=$$($(2)_TOP_VIEWS) TOP_VIEW_TARGET=partition-views-top-$(1) \
  TOP_FUNC_SDC=$$(abspath $$($(2)_FUNC_SDC)) RELEASED_TOP_DEF=$$(abspath $$($(2)_RELEASED_DEF)) \
  TOP_HOOKS="$$(TOP_HOOKS) $$($(2)_PLACE_FILES)" \
  TOP_CTS_SCRIPTS="$$($(2)_CTS_SCRIPTS)" TOP_ROUTE_SCRIPTS="$$($(2)_ROUTE_SCRIPTS)"

# The partition views, copied in one go
.PHONY: partition-views-top-$(1)
partition-views-top-$(1): $$($(2)_PARTITION_TARGET)
	$$(call if_changed,$$($(2)_TOP)/stamps/partition-views.sha,\
	  $$(addprefix $$($(2)_PARTITION_SOURCE)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib),\
	  mkdir -p $$($(2)_TOP_VIEWS) && \
	  cp $$(addprefix $$($(2)_PARTITION_SOURCE)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib) $$($(2)_TOP_VIEWS)/ && \
	  echo "rtsa_channel views for the $(1) top: $$($(2)_TOP_VIEWS)")

.PHONY: place-top-$(1) cts-top-$(1) route-top-$(1) gds-top-$(1)
place-top-$(1) cts-top-$(1) route-top-$(1) gds-top-$(1): $$($(2)_RELEASED_TARGET) $$($(2)_FUNC_SDC)
	@$$($(2)_MAKE) $$(@:-$(1)=)

$(2)_FINAL         := $$($(2)_TOP)/final
$(2)_FINAL_RESULTS := $$($(2)_FINAL)/results/asap7/rtsa_top/base

$(2)_TOP_FINISH = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$($(2)_CONFIG)) WORK_HOME=$$(abspath $$($(2)_FINAL)) \
  SYNTH_NETLIST_FILES=$$(abspath $$($(2)_NETLIST)) CHANNEL_VIEWS=$$(abspath $$($(2)_TOP_VIEWS)) \
  TOP_FUNC_SDC=$$(abspath $$($(2)_FUNC_SDC)) OPENROAD_EXE=$$(LAYOUT) NUM_CORES=$$(THREADS)

.PHONY: eco-top-$(1)
eco-top-$(1): gds-top-$(1)
	$$(call if_changed,$$($(2)_TOP)/stamps/eco.sha,\
	  $$($(2)_TOP_RESULTS)/6_final.odb $$($(2)_TOP_RESULTS)/6_final.spef $$($(2)_FUNC_SDC) $$(ECO_$(3)_PATCH) $$(ECO_FLOWS) \
	  $$($(2)_TOP_VIEWS)/rtsa_channel_SS.lib $$($(2)_TOP_VIEWS)/rtsa_channel_FF.lib $$($(2)_MAKEFILE),\
	  rm -rf $$($(2)_FINAL) && \
	  $$(call eco_stage,$(3)) && \
	  cp $$($(2)_FINAL_RESULTS)/6_1_fill.sdc $$($(2)_FINAL_RESULTS)/6_final.sdc && \
	  { $$($(2)_TOP_FINISH) do-6_report do-gds > $$($(2)_TOP)/final.log 2>&1 \
	    || { tail -20 $$($(2)_TOP)/final.log; false; }; } && \
	  grep "^eco:" $$($(2)_FINAL_RESULTS)/eco.log && \
	  echo "rtsa_top $(1) final: $$($(2)_FINAL_RESULTS)/6_final.def $$($(2)_FINAL_RESULTS)/6_final.gds")

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
$(2)_TOP_OWN_VIEWS := $$($(2)_TOP)/top_views
$(2)_TOP_SDC_OUT   := $$($(2)_TOP)/handoff_sdc

.PHONY: views-top-$(1) handoff-sdc-top-$(1)
views-top-$(1): eco-top-$(1)
	$$(call if_changed,$$($(2)_TOP)/stamps/views-top.sha,\
	  $$($(2)_FINAL_RESULTS)/6_final.odb $$($(2)_FUNC_SDC) flow/scripts/top_views.tcl scripts/check_abstract_lef.py \
	  $$(foreach corner,$$(TOP_CORNERS),$$($(2)_TOP_VIEWS)/rtsa_channel_$$(corner).lib),\
	  rm -rf $$($(2)_TOP_OWN_VIEWS) && mkdir -p $$($(2)_TOP_OWN_VIEWS) && \
	  for corner in $$(TOP_CORNERS); do \
	    $$(call top_view,$$$$corner,$$($(2)_TOP_OWN_VIEWS),$$($(2)_FINAL_RESULTS)/6_final.odb,$$($(2)_TOP_VIEWS),$$($(2)_FUNC_SDC)) \
	      || { tail -20 $$($(2)_TOP_OWN_VIEWS)/views_$$$$corner.log; exit 1; }; \
	  done && \
	  { $$(PYTHON) scripts/check_abstract_lef.py --lef $$($(2)_TOP_OWN_VIEWS)/rtsa_top.lef --macro rtsa_top \
	      > $$($(2)_TOP_OWN_VIEWS)/abstract_check.log; status=$$$$?; \
	    cat $$($(2)_TOP_OWN_VIEWS)/abstract_check.log; test $$$$status -eq 0; } && \
	  echo "rtsa_top $(1) views: $$($(2)_TOP_OWN_VIEWS)")

handoff-sdc-top-$(1): views-top-$(1) $$($(2)_SHIFT_SDC)
	$$(call if_changed,$$($(2)_TOP)/stamps/handoff-sdc-top.sha,\
	  $$($(2)_FINAL_RESULTS)/6_final.odb $$(foreach corner,$$(HANDOFF_CORNERS),$$($(2)_TOP_OWN_VIEWS)/rtsa_top_$$(corner).spef) \
	  $$(foreach corner,$$(HANDOFF_CORNERS),$$($(2)_TOP_VIEWS)/rtsa_channel_$$(corner).lib) \
	  $$($(2)_FUNC_SDC) $$($(2)_SHIFT_SDC) $$(HANDOFF_SCRIPTS),\
	  $$(call handoff_sdc,rtsa_top,$$($(2)_FINAL_RESULTS)/6_final.odb,$$($(2)_TOP_OWN_VIEWS)/rtsa_top,$$($(2)_TOP_SDC_OUT),$$($(2)_TOP_VIEWS),$$($(2)_FUNC_SDC),$$($(2)_SHIFT_SDC)) && \
	  echo "rtsa_top $(1) hand-off SDC: $$($(2)_TOP_SDC_OUT)")

#   $$(call $(2)_clock_sinks,DB,WIRES,CORNER,NAME)
define $(2)_clock_sinks
SINKS_RULES=$$($(2)_SINKS_RULES) SINKS_CORNER=$$3 SINKS_WIRES=$$2 TOP_DB=$$1 CHANNEL_VIEWS=$$($(2)_TOP_VIEWS) TOP_CONSTRAINTS=$$($(2)_FUNC_SDC) \
PARTITION_INSIDE_LOW=$$(word 1,$$($(2)_INSIDE_$$3)) PARTITION_INSIDE_HIGH=$$(word 2,$$($(2)_INSIDE_$$3)) \
SINKS_TABLE=$$($(2)_TOP)/sinks/$$4_$$3.tsv FLOW_HOME=$$(FLOW_HOME) \
$$(LAYOUT) -threads $$(THREADS) -exit flow/scripts/top_clock_sinks.tcl > $$($(2)_TOP)/sinks/$$4_$$3.log 2>&1 \
  || { tail -5 $$($(2)_TOP)/sinks/$$4_$$3.log; false; }
endef

.PHONY: clock-sinks-top-$(1)
clock-sinks-top-$(1): eco-top-$(1)
	@mkdir -p $$($(2)_TOP)/sinks
	@$$(foreach corner,SS FF,\
	  $$(call $(2)_clock_sinks,$$($(2)_TOP_RESULTS)/4_cts.odb,placement,$$(corner),cts) && \
	  $$(call $(2)_clock_sinks,$$($(2)_TOP_RESULTS)/5_1_grt.odb,global_route,$$(corner),grt) && \
	  $$(call $(2)_clock_sinks,$$($(2)_FINAL_RESULTS)/6_final.odb,extract,$$(corner),final) &&) true
	@grep -h "^clock sinks: [SF]" $$($(2)_TOP)/sinks/*.log
endef
