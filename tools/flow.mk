# ==============================================================================
# flow.mk : synthesis and layout rules by stage
# ==============================================================================

BUILD     ?= build/flow
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTHESIS := gatesyn
LAYOUT    := /usr/local/bin/laypnr

COMMON_RTL  ?= $(sort $(wildcard rtl/common/*.sv))
CHANNEL_RTL ?= $(sort $(wildcard rtl/channel/*.sv))
TOP_RTL     ?= $(sort $(wildcard rtl/top/*.sv))

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns only when the names or contents of its inputs change. Its
# stamp holds their hash and is written once the stage has passed.
#   $(call if_changed,STAMP,INPUTS,COMMANDS)
define if_changed
	@mkdir -p $(dir $1)
	@hash=$$( { echo $(sort $2); cat $(sort $2); } | sha256sum | cut -c1-64 ); \
	if [ -f $1 ] && [ "$$hash" = "$$(cat $1)" ]; then \
	  echo "$(notdir $(basename $1)): inputs unchanged"; \
	else \
	  rm -f $1 && $3 && echo $$hash > $1; \
	fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(call synthesize,TOP,SDC,RTL,BLACK_BOXES)
synth_dir = $(BUILD)/$1/synth
define synthesize
rm -rf $(call synth_dir,$1) && mkdir -p $(call synth_dir,$1) && \
printf '%s\n' $(abspath $3) > $(call synth_dir,$1)/files.f && \
$(SYNTHESIS) tools/synth.tcl $1 $2 $(call synth_dir,$1) $(call synth_dir,$1)/files.f $4 \
  > $(call synth_dir,$1)/synth.log 2>&1 && \
echo "$1 synthesized: $(call synth_dir,$1)/$1.v"
endef

CHANNEL_SDC     := constraints/rtsa_channel.func.sdc
CHANNEL_NETLIST := $(call synth_dir,rtsa_channel)/rtsa_channel.v
TOP_SDC         := constraints/rtsa_top.func.sdc
TOP_NETLIST     := $(call synth_dir,rtsa_top)/rtsa_top.v

.PHONY: synth-channel synth-top
synth-channel:
	$(call if_changed,$(BUILD)/stamps/synth-channel.sha,\
	  $(COMMON_RTL) $(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl,\
	  $(call synthesize,rtsa_channel,$(CHANNEL_SDC),$(COMMON_RTL) $(CHANNEL_RTL)))

# The partition is hardened, so the top reads only its ports.
synth-top:
	$(call if_changed,$(BUILD)/stamps/synth-top.sha,\
	  $(COMMON_RTL) $(CHANNEL_RTL) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl,\
	  $(call synthesize,rtsa_top,$(TOP_SDC),$(COMMON_RTL) $(CHANNEL_RTL) $(TOP_RTL),rtsa_channel))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The open flow runs every stage with the layout tool. Each stage database
# stays in the work folder's results.
CHANNEL_CONFIG := flow/rtsa_channel/config.mk
CHANNEL_WORK   := $(BUILD)/rtsa_channel/layout
CHANNEL_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CHANNEL_CONFIG)) \
  WORK_HOME=$(abspath $(CHANNEL_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(CHANNEL_NETLIST)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
CHANNEL_RESULTS = $(CHANNEL_WORK)/results/asap7/rtsa_channel/base
CHANNEL_REPORTS = $(CHANNEL_WORK)/reports/asap7/rtsa_channel/base
CHANNEL_LOGS    = $(CHANNEL_WORK)/logs/asap7/rtsa_channel/base
CHANNEL_SCRIPTS = $(addprefix flow/scripts/,channel_pins.tcl channel_macros.tcl channel_pdn.tcl \
  channel_fastroute.tcl channel_cts.tcl scan_swap.tcl scan_stitch.tcl post_cts.tcl report_placed.tcl)

.PHONY: place-channel
place-channel: synth-channel
	$(call if_changed,$(BUILD)/stamps/place-channel.sha,\
	  $(CHANNEL_NETLIST) $(CHANNEL_CONFIG) $(CHANNEL_SDC) $(CHANNEL_SCRIPTS),\
	  rm -rf $(CHANNEL_WORK) $(addprefix $(BUILD)/stamps/,route-channel.sha gds-channel.sha) && \
	  $(CHANNEL_FLOW) place && \
	  echo "rtsa_channel placed: $(CHANNEL_RESULTS)/3_place.odb")

# Later stages start from the stamped placement and clear the stamps of the
# stages after them, whose files they remove. The -o names keep the flow
# from making the netlist again, since synth-channel owns it.
CHANNEL_STAGES = $(CHANNEL_FLOW) \
  -o $(abspath $(CHANNEL_RESULTS))/1_2_yosys.v -o $(abspath $(CHANNEL_RESULTS))/1_2_yosys.sdc

.PHONY: route-channel gds-channel
route-channel: place-channel
	$(call if_changed,$(BUILD)/stamps/route-channel.sha,\
	  $(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_CONFIG) $(CHANNEL_SDC) $(CHANNEL_SCRIPTS),\
	  rm -f $(CHANNEL_RESULTS)/[456]_* $(BUILD)/stamps/gds-channel.sha && $(CHANNEL_STAGES) route && \
	  echo "rtsa_channel routed: $(CHANNEL_RESULTS)/5_route.odb")

gds-channel: route-channel
	$(call if_changed,$(BUILD)/stamps/gds-channel.sha,\
	  $(CHANNEL_RESULTS)/5_route.odb,\
	  rm -f $(CHANNEL_RESULTS)/6_* && $(CHANNEL_STAGES) finish && \
	  echo "rtsa_channel final: $(CHANNEL_RESULTS)/6_final.def $(CHANNEL_RESULTS)/6_final.gds")

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# One layout session for each corner, since several corners loaded together
# give every view the slow clock-to-output.
CHANNEL_VIEWS   := $(BUILD)/rtsa_channel/views
CHANNEL_CORNERS := SS TT FF

.PHONY: views-channel
views-channel: gds-channel
	$(call if_changed,$(BUILD)/stamps/views-channel.sha,\
	  $(CHANNEL_RESULTS)/6_final.def $(CHANNEL_SDC) flow/scripts/channel_views.tcl,\
	  rm -rf $(CHANNEL_VIEWS) && mkdir -p $(CHANNEL_VIEWS) && \
	  for corner in $(CHANNEL_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(CHANNEL_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    CHANNEL_DEF=$(CHANNEL_RESULTS)/6_final.def CHANNEL_SDC=$(CHANNEL_SDC) \
	    $(LAYOUT) -threads $(THREADS) -exit flow/scripts/channel_views.tcl \
	      > $(CHANNEL_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	  done && \
	  cp $(CHANNEL_RESULTS)/6_final.gds $(CHANNEL_VIEWS)/rtsa_channel.gds && \
	  echo "rtsa_channel views: $(CHANNEL_VIEWS)")

# Scan shift at the fast corner, on the routed partition and its SPEF.
CHANNEL_SHIFT_SDC := constraints/rtsa_channel.shift.sdc

.PHONY: shift-check-channel
shift-check-channel: views-channel
	VIEW_CORNER=FF FLOW_HOME=$(FLOW_HOME) SHIFT_SDC=$(CHANNEL_SHIFT_SDC) \
	CHANNEL_DEF=$(CHANNEL_RESULTS)/6_final.def CHANNEL_SPEF=$(CHANNEL_VIEWS)/rtsa_channel_FF.spef \
	  $(LAYOUT) -threads $(THREADS) -exit flow/scripts/channel_shift_check.tcl \
	  > $(CHANNEL_VIEWS)/shift_check_FF.log 2>&1
	grep -A2 "^shift check" $(CHANNEL_VIEWS)/shift_check_FF.log

# Picture of the routed partition; the layout tool draws none.
CHANNEL_PICTURE := $(BUILD)/rtsa_channel/routed.png

.PHONY: picture-channel
picture-channel: gds-channel
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	CHANNEL_DEF=$(CHANNEL_RESULTS)/6_final.def PICTURE=$(CHANNEL_PICTURE) \
	  openroad -exit flow/scripts/channel_picture.tcl > $(BUILD)/rtsa_channel/picture.log 2>&1
	@echo "rtsa_channel picture: $(CHANNEL_PICTURE)"
