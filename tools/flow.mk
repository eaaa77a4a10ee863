# ==============================================================================
# flow.mk : synthesis and layout rules by stage
# ==============================================================================

BUILD     ?= build/flow
THREADS   ?= 8
FLOW_HOME ?= /opt/orfs/flow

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

.PHONY: place-channel
place-channel: synth-channel
	$(call if_changed,$(BUILD)/stamps/place-channel.sha,\
	  $(CHANNEL_NETLIST) $(CHANNEL_CONFIG) $(CHANNEL_SDC) $(wildcard flow/scripts/*.tcl),\
	  rm -rf $(CHANNEL_WORK) && $(CHANNEL_FLOW) place && \
	  echo "rtsa_channel placed: $(CHANNEL_RESULTS)/3_place.odb")
