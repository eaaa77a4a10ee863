# ==============================================================================
# top_flow.mk : top level layout rules
# ==============================================================================
# Included after flow.mk, whose stamps, tools and partition paths it uses.

TOP_BUILD   ?= build/top_flow
TOP_CONFIG  := flow/rtsa_top/config.mk
TOP_WORK    := $(TOP_BUILD)/layout
TOP_VIEWS   := $(TOP_BUILD)/views
TOP_RESULTS  = $(TOP_WORK)/results/asap7/rtsa_top/base
PICTURE_TOOL := openroad

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# The top is placed against the routed partition's hand-off views. With
# EARLY_TOP=1 it is placed against views of the partition's placed database
# instead, so that it can start before the partition is routed. That
# database is copied first, so that a partition run that starts meanwhile
# cannot change it under the views. Each corner has a session of its own.
CHANNEL_VIEW_SOURCE ?= $(CHANNEL_RESULTS)/3_place.odb
VIEW_SCRIPT         := flow/scripts/top_channel_views.tcl

ifeq ($(EARLY_TOP),1)
TOP_CHANNEL_VIEWS := $(TOP_VIEWS)
TOP_VIEW_TARGET   := channel-views
else
TOP_CHANNEL_VIEWS := $(TOP_BUILD)/partition
TOP_VIEW_TARGET   := partition-views
endif

define write_view
VIEW_CORNER=$1 VIEW_DIR=$(TOP_VIEWS) CHANNEL_DB=$(TOP_VIEWS)/rtsa_channel.odb \
CHANNEL_SDC=$(CHANNEL_SDC) FLOW_HOME=$(FLOW_HOME) \
$(LAYOUT) -threads $(THREADS) -exit $(VIEW_SCRIPT) > $(TOP_VIEWS)/views_$1.log 2>&1
endef

.PHONY: channel-views
channel-views: place-channel
	$(call if_changed,$(TOP_BUILD)/stamps/channel-views.sha,\
	  $(CHANNEL_VIEW_SOURCE) $(CHANNEL_SDC) $(VIEW_SCRIPT),\
	  mkdir -p $(TOP_VIEWS) && \
	  cp $(CHANNEL_VIEW_SOURCE) $(TOP_VIEWS)/rtsa_channel.odb && \
	  rm -f $(TOP_VIEWS)/*.lef $(TOP_VIEWS)/*.lib $(TOP_VIEWS)/*.log && \
	  $(call write_view,SS) && $(call write_view,TT) && $(call write_view,FF) && \
	  echo "rtsa_channel placed views: $(TOP_VIEWS)")

# The routed partition's hand-off views are copied in one go, so that the
# top's layout and its sign-off keep the views they were made with while the
# partition is rebuilt.
PARTITION_VIEW_FILES := $(addprefix $(CHANNEL_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib)

.PHONY: partition-views
partition-views: views-channel
	$(call if_changed,$(TOP_BUILD)/stamps/partition-views.sha,$(PARTITION_VIEW_FILES),\
	  mkdir -p $(TOP_BUILD)/partition && \
	  cp $(PARTITION_VIEW_FILES) $(TOP_BUILD)/partition/ && \
	  echo "rtsa_channel routed views: $(TOP_BUILD)/partition")

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  CHANNEL_VIEWS=$(abspath $(TOP_CHANNEL_VIEWS)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

TOP_HOOKS = $(addprefix flow/scripts/,scan_swap.tcl top_macros.tcl top_pdn.tcl \
  top_pins.tcl top_scan_stitch.tcl top_repair.tcl top_release.tcl top_placed.tcl \
  top_layer_rc.tcl)

TOP_PLACE_INPUTS = $(TOP_NETLIST) $(TOP_CONFIG) $(TOP_SDC) $(TOP_HOOKS) \
  $(addprefix $(TOP_CHANNEL_VIEWS)/rtsa_channel,.lef _SS.lib _FF.lib)

# TOP_SYNTH_TARGET makes the netlist; release 1.2 names the 1.1 one.
TOP_SYNTH_TARGET ?= synth-top

.PHONY: place-top
place-top: $(TOP_SYNTH_TARGET) $(TOP_VIEW_TARGET)
	$(call if_changed,$(TOP_BUILD)/stamps/place-top.sha,$(TOP_PLACE_INPUTS),\
	  rm -rf $(TOP_WORK) $(addprefix $(TOP_BUILD)/stamps/,cts-top.sha route-top.sha gds-top.sha) && \
	  { $(TOP_FLOW) place > $(TOP_BUILD)/place.log 2>&1 || { tail -20 $(TOP_BUILD)/place.log; false; }; } && \
	  echo "rtsa_top placed: $(TOP_RESULTS)/3_place.odb")

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------
# Each stage starts from the stamped stage before and clears the stamps of
# the stages after it, whose files it removes. The -o names keep the flow
# from making the netlist again, since synth-top owns it.
TOP_STAGES = $(TOP_FLOW) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

TOP_CTS_SCRIPTS = $(addprefix flow/scripts/,top_cts.tcl clock_cells.tcl top_post_cts.tcl top_clock_report.tcl)
TOP_ROUTE_SCRIPTS ?= flow/scripts/top_fastroute.tcl flow/scripts/top_post_route.tcl

.PHONY: cts-top route-top gds-top
cts-top: place-top
	$(call if_changed,$(TOP_BUILD)/stamps/cts-top.sha,\
	  $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_CTS_SCRIPTS),\
	  rm -f $(TOP_RESULTS)/[456]_* $(addprefix $(TOP_BUILD)/stamps/,route-top.sha gds-top.sha) && \
	  { $(TOP_STAGES) cts > $(TOP_BUILD)/cts.log 2>&1 || { tail -20 $(TOP_BUILD)/cts.log; false; }; } && \
	  echo "rtsa_top clock tree: $(TOP_RESULTS)/4_cts.odb")

route-top: cts-top
	$(call if_changed,$(TOP_BUILD)/stamps/route-top.sha,\
	  $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) $(TOP_SDC) $(TOP_ROUTE_SCRIPTS),\
	  rm -f $(TOP_RESULTS)/[56]_* $(TOP_BUILD)/stamps/gds-top.sha && \
	  { $(TOP_STAGES) route > $(TOP_BUILD)/route.log 2>&1 || { tail -20 $(TOP_BUILD)/route.log; false; }; } && \
	  echo "rtsa_top routed: $(TOP_RESULTS)/5_route.odb")

gds-top: route-top
	$(call if_changed,$(TOP_BUILD)/stamps/gds-top.sha,\
	  $(TOP_RESULTS)/5_route.odb,\
	  rm -f $(TOP_RESULTS)/6_* && \
	  { $(TOP_STAGES) finish > $(TOP_BUILD)/finish.log 2>&1 || { tail -20 $(TOP_BUILD)/finish.log; false; }; } && \
	  echo "rtsa_top final: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds")

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The top's own abstract, its Liberty with the partitions as cells and its
# SPEF, one layout session for each corner. The step fails when the
# abstract has a pin off the die edge, supply pins beyond M8 and M9, or an
# M1 to M7 obstruction in the PLL keep-out.
TOP_OWN_VIEWS  := $(TOP_BUILD)/top_views
TOP_CORNERS    := SS TT FF
TOP_VIEW_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_SDC) flow/scripts/top_views.tcl \
  scripts/check_abstract_lef.py $(foreach corner,$(TOP_CORNERS),$(TOP_CHANNEL_VIEWS)/rtsa_channel_$(corner).lib)

#   $(call top_view,CORNER[,VIEW_DIR,TOP_DB,PARTITION_VIEWS,SDC])
define top_view
VIEW_CORNER=$1 VIEW_DIR=$(or $2,$(TOP_OWN_VIEWS)) TOP_DB=$(or $3,$(TOP_RESULTS)/6_final.odb) \
CHANNEL_VIEWS=$(or $4,$(TOP_CHANNEL_VIEWS)) TOP_SDC=$(or $5,$(TOP_SDC)) FLOW_HOME=$(FLOW_HOME) \
$(LAYOUT) -threads $(THREADS) -exit flow/scripts/top_views.tcl > $(or $2,$(TOP_OWN_VIEWS))/views_$1.log 2>&1
endef

.PHONY: views-top
views-top: gds-top $(TOP_VIEW_TARGET)
	$(call if_changed,$(TOP_BUILD)/stamps/views-top.sha,$(TOP_VIEW_INPUTS),\
	  rm -rf $(TOP_OWN_VIEWS) && mkdir -p $(TOP_OWN_VIEWS) && \
	  for corner in $(TOP_CORNERS); do \
	    $(call top_view,$$corner) || { tail -20 $(TOP_OWN_VIEWS)/views_$$corner.log; exit 1; }; \
	  done && \
	  { $(PYTHON) scripts/check_abstract_lef.py --lef $(TOP_OWN_VIEWS)/rtsa_top.lef --macro rtsa_top \
	      > $(TOP_OWN_VIEWS)/abstract_check.log; status=$$?; \
	    cat $(TOP_OWN_VIEWS)/abstract_check.log; test $$status -eq 0; } && \
	  echo "rtsa_top views: $(TOP_OWN_VIEWS)")

# The top's Liberty against the routed top at each corner: both take the
# same port constraints, and the log gives the largest difference of a
# port-to-register arc.
TOP_MODEL_LOG := $(TOP_OWN_VIEWS)/model_compare.log
MODEL_COMPARE  = $(PYTHON) scripts/compare_top_model.py

define model_arcs
ARC_VIEW=$1 ARC_CORNER=$2 ARC_TABLE=$(TOP_OWN_VIEWS)/arcs_$1_$2.txt FLOW_HOME=$(FLOW_HOME) \
TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_OWN_VIEWS)/rtsa_top_$2.spef \
TOP_LIB=$(TOP_OWN_VIEWS)/rtsa_top_$2.lib TOP_SHELL=$(TOP_OWN_VIEWS)/rtsa_top_shell.v \
CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
$(LAYOUT) -threads $(THREADS) -exit flow/scripts/top_model_arcs.tcl > $(TOP_OWN_VIEWS)/arcs_$1_$2.log 2>&1
endef

.PHONY: compare-top-model
compare-top-model: views-top
	@$(MODEL_COMPARE) shell --netlist $(TOP_RESULTS)/6_final.v --out $(TOP_OWN_VIEWS)/rtsa_top_shell.v
	@rm -f $(TOP_OWN_VIEWS)/arcs_* $(TOP_MODEL_LOG)
	@for corner in $(TOP_CORNERS); do \
	  $(call model_arcs,layout,$$corner) || { tail -5 $(TOP_OWN_VIEWS)/arcs_layout_$$corner.log; exit 1; }; \
	  $(call model_arcs,model,$$corner) || { tail -5 $(TOP_OWN_VIEWS)/arcs_model_$$corner.log; exit 1; }; \
	  $(MODEL_COMPARE) compare --corner $$corner --layout $(TOP_OWN_VIEWS)/arcs_layout_$$corner.txt \
	    --model $(TOP_OWN_VIEWS)/arcs_model_$$corner.txt >> $(TOP_MODEL_LOG) || exit 1; \
	done
	@cat $(TOP_MODEL_LOG)

# ------------------------------------------------------------------------------
# Routed checks
# ------------------------------------------------------------------------------
# Scan shift timing (hold at FF, setup at SS) and the clock arrivals of each
# corner, each in a layout session of its own on the final database.
TOP_CHECKS := $(TOP_BUILD)/checks

define top_check
CHECK_CORNER=$2 SHIFT_CORNER=$2 FLOW_HOME=$(FLOW_HOME) \
TOP_DB=$(TOP_RESULTS)/6_final.odb CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) \
SHIFT_SDC=constraints/rtsa_top.shift.sdc TOP_CONSTRAINTS=$(TOP_SDC) REPORT_DIR=$(TOP_CHECKS) \
$(LAYOUT) -threads $(THREADS) -exit flow/scripts/$1.tcl > $(TOP_CHECKS)/$1_$2.log 2>&1
endef

.PHONY: shift-check-top clock-check-top picture-top
shift-check-top: gds-top
	@mkdir -p $(TOP_CHECKS)
	$(call top_check,top_shift_check,FF); status=$$?; \
	$(call top_check,top_shift_check,SS) || status=1; \
	grep -h "^shift check [A-Z]*:" $(TOP_CHECKS)/top_shift_check_*.log; exit $$status

clock-check-top: gds-top
	@mkdir -p $(TOP_CHECKS)
	$(call top_check,top_clock_check,SS) && $(call top_check,top_clock_check,TT) && \
	$(call top_check,top_clock_check,FF)
	@cat $(TOP_CHECKS)/clocks_SS.rpt $(TOP_CHECKS)/clocks_FF.rpt

# Picture of the routed top
picture-top: gds-top
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(TOP_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(TOP_CHANNEL_VIEWS)/rtsa_channel.lef \
	  PICTURE=$(abspath $(TOP_BUILD))/routed.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl \
	  > $(TOP_BUILD)/picture_routed.log 2>&1
	@echo "picture: $(TOP_BUILD)/routed.png"

# ------------------------------------------------------------------------------
# Placed reports
# ------------------------------------------------------------------------------
# Congestion from a global route of the placed top, and a picture drawn from
# its DEF.
.PHONY: top-congestion top-picture
top-congestion: place-top
	TOP_DB=$(TOP_RESULTS)/3_place.odb REPORT_DIR=$(TOP_BUILD) \
	  $(LAYOUT) -threads $(THREADS) -exit flow/scripts/top_congestion.tcl \
	  > $(TOP_BUILD)/congestion.log 2>&1
	@grep -A12 "Final congestion report" $(TOP_BUILD)/congestion.log || tail -20 $(TOP_BUILD)/congestion.log

top-picture: place-top
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(TOP_RESULTS)/3_place.def \
	  CHANNEL_LEF=$(TOP_CHANNEL_VIEWS)/rtsa_channel.lef \
	  PICTURE=$(abspath $(TOP_BUILD))/rtsa_top_placed.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1
	@echo "picture: $(TOP_BUILD)/rtsa_top_placed.png"
