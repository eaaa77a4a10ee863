# ==============================================================================
# top_flow.mk : top level layout rules
# ==============================================================================
# Included after flow.mk, whose stamps, tools and partition paths it uses.

TOP_BUILD   ?= build/top_flow
TOP_CONFIG  := flow/rtsa_top/config.mk
TOP_WORK    := $(TOP_BUILD)/layout
TOP_VIEWS   := $(TOP_BUILD)/views
TOP_RESULTS  = $(TOP_WORK)/results/asap7/rtsa_top/base
TOP_REPORTS  = $(TOP_WORK)/reports/asap7/rtsa_top/base
PICTURE_TOOL := openroad

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# The top places against the partition's placed database until its finished
# one exists. The database is copied first, so that a partition run that
# starts meanwhile cannot change it under the views. Each corner has a session
# of its own.
CHANNEL_VIEW_SOURCE ?= $(CHANNEL_RESULTS)/3_place.odb
VIEW_SCRIPT         := flow/scripts/top_channel_views.tcl

define write_view
VIEW_CORNER=$1 VIEW_DIR=$(TOP_VIEWS) CHANNEL_DB=$(TOP_VIEWS)/rtsa_channel.odb \
CHANNEL_SDC=$(CHANNEL_SDC) FLOW_HOME=$(FLOW_HOME) \
$(LAYOUT) -threads $(THREADS) -exit $(VIEW_SCRIPT) > $(TOP_VIEWS)/$1.log 2>&1
endef

.PHONY: channel-views
channel-views: place-channel
	$(call if_changed,$(TOP_BUILD)/stamps/channel-views.sha,\
	  $(CHANNEL_VIEW_SOURCE) $(CHANNEL_SDC) $(VIEW_SCRIPT),\
	  mkdir -p $(TOP_VIEWS) && \
	  cp $(CHANNEL_VIEW_SOURCE) $(TOP_VIEWS)/rtsa_channel.odb && \
	  rm -f $(TOP_VIEWS)/*.lef $(TOP_VIEWS)/*.lib $(TOP_VIEWS)/*.log && \
	  $(call write_view,slow) && $(call write_view,fast) && \
	  echo "rtsa_channel views: $(TOP_VIEWS)")

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  WORK_HOME=$(abspath $(TOP_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  CHANNEL_VIEWS=$(abspath $(TOP_VIEWS)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

TOP_PLACE_INPUTS = $(TOP_NETLIST) $(TOP_CONFIG) $(TOP_SDC) \
  flow/scripts/scan_swap.tcl $(wildcard flow/scripts/top_*.tcl) \
  $(TOP_VIEWS)/rtsa_channel.lef $(TOP_VIEWS)/rtsa_channel_slow.lib \
  $(TOP_VIEWS)/rtsa_channel_fast.lib

.PHONY: place-top
place-top: synth-top channel-views
	$(call if_changed,$(TOP_BUILD)/stamps/place-top.sha,$(TOP_PLACE_INPUTS),\
	  rm -rf $(TOP_WORK) && $(TOP_FLOW) place > $(TOP_BUILD)/place.log 2>&1 && \
	  echo "rtsa_top placed: $(TOP_RESULTS)/3_place.odb")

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
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_RESULTS)/3_place.def \
	  CHANNEL_LEF=$(TOP_VIEWS)/rtsa_channel.lef PICTURE=$(abspath $(TOP_BUILD))/rtsa_top_placed.png \
	  FLOW_HOME=$(FLOW_HOME) \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	@echo "picture: $(TOP_BUILD)/rtsa_top_placed.png"
