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
# The top places against views of the partition's placed database until the
# partition's own hand-off views exist. The database is copied first, so
# that a partition run that starts meanwhile cannot change it under the
# views. Each corner has a session of its own.
CHANNEL_VIEW_SOURCE ?= $(CHANNEL_RESULTS)/3_place.odb
VIEW_SCRIPT         := flow/scripts/top_channel_views.tcl

ifneq ($(wildcard $(CHANNEL_VIEWS)/rtsa_channel.lef),)
TOP_CHANNEL_VIEWS := $(CHANNEL_VIEWS)
TOP_VIEW_TARGET   := views-channel
else
TOP_CHANNEL_VIEWS := $(TOP_VIEWS)
TOP_VIEW_TARGET   := channel-views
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

.PHONY: place-top
place-top: synth-top $(TOP_VIEW_TARGET)
	$(call if_changed,$(TOP_BUILD)/stamps/place-top.sha,$(TOP_PLACE_INPUTS),\
	  rm -rf $(TOP_WORK) && \
	  { $(TOP_FLOW) place > $(TOP_BUILD)/place.log 2>&1 || { tail -20 $(TOP_BUILD)/place.log; false; }; } && \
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
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(TOP_RESULTS)/3_place.def \
	  CHANNEL_LEF=$(TOP_CHANNEL_VIEWS)/rtsa_channel.lef \
	  PICTURE=$(abspath $(TOP_BUILD))/rtsa_top_placed.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl \
	  > $(TOP_BUILD)/picture.log 2>&1
	@echo "picture: $(TOP_BUILD)/rtsa_top_placed.png"
