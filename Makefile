# ==============================================================================
# Makefile : Crosswind-RTSA build targets
# ==============================================================================
# Tool commands live in tools/, whose README names the tool of each step.

.DEFAULT_GOAL := handoff

include tools/flow.mk
include tools/top_flow.mk
include tools/handoff.mk
include tools/equiv.mk
include mk/ci.mk
include mk/checks.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The default goal rebuilds both levels to GDS and gathers what chip
# integration takes for each: GDS, LEF, Liberty and SPEF at every corner,
# the final netlist, the SDC of both modes at every corner, and the hold
# buffer report. A hold buffer budget that is exceeded shows in the report
# and fails only the checks.
HANDOFF := build/handoff

# $(call hold_report,LEVEL,NETLIST,SDC,MODULE_OPTIONS)
define hold_report
$(HOLD_CHECK) --level $1 --netlist $2 --sdc $3 $4 --report $(HANDOFF)/$1/$1.hold_buffers.rpt > /dev/null; \
verdict=$$(grep "hold buffer area" $(HANDOFF)/$1/$1.hold_buffers.rpt) \
  || { cat $(HANDOFF)/$1/$1.hold_buffers.rpt; false; } && echo "$1: $$verdict"
endef

.PHONY: handoff
handoff: gds-channel views-channel handoff-sdc-channel gds-top views-top handoff-sdc-top
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/rtsa_channel $(HANDOFF)/rtsa_top
	cp $(CHANNEL_VIEWS)/rtsa_channel.gds $(CHANNEL_VIEWS)/rtsa_channel.lef \
	   $(CHANNEL_VIEWS)/rtsa_channel_*.lib $(CHANNEL_VIEWS)/rtsa_channel_*.spef \
	   $(CHANNEL_SDC_OUT)/*.sdc $(HANDOFF)/rtsa_channel/
	cp $(CHANNEL_FINAL_NETLIST) $(HANDOFF)/rtsa_channel/rtsa_channel.v
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/rtsa_top/rtsa_top.gds
	cp $(TOP_FINAL_NETLIST) $(HANDOFF)/rtsa_top/rtsa_top.v
	cp $(TOP_OWN_VIEWS)/rtsa_top.lef $(TOP_OWN_VIEWS)/rtsa_top_*.lib $(TOP_OWN_VIEWS)/rtsa_top_*.spef \
	   $(TOP_SDC_OUT)/*.sdc $(HANDOFF)/rtsa_top/
	@$(call hold_report,rtsa_channel,$(CHANNEL_FINAL_NETLIST),$(CHANNEL_SDC))
	@$(call hold_report,rtsa_top,$(TOP_FINAL_NETLIST),$(TOP_SDC),--module $(CHANNEL_FINAL_NETLIST))
	@echo "hand-off views in $(HANDOFF)"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, the sign-off command on each level
# (partition first, since the top's levels check reads its verdict), then the
# project's own checks. One whole sign-off runs at a time. SIGNOFF_FLAGS
# passes options such as --record, after a change that moves the figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: handoff
	signoff run signoff/rtsa_channel.toml $(SIGNOFF_FLAGS) --out build/signoff/rtsa_channel; \
	channel=$$?; \
	signoff run signoff/rtsa_top.toml $(SIGNOFF_FLAGS) --out build/signoff/rtsa_top; \
	top=$$?; \
	$(MAKE) --no-print-directory checks; \
	checks=$$?; \
	test $$channel -eq 0 -a $$top -eq 0 -a $$checks -eq 0

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# handoff         both levels to GDS and the hand-off views (default)
# signoff         handoff, the sign-off command on both levels, the checks
# ci              the checks run on every landing
# synth-channel   partition netlist            synth-top      top netlist
# place-channel   partition placed             place-top      top placed
# route-channel   partition routed             route-top      top routed
# gds-channel     partition GDS                gds-top        top GDS
# views-channel   partition LEF, Liberty, SPEF for the top
# views-top       top LEF, Liberty, SPEF       compare-top-model  its Liberty against its layout
# handoff-sdc-channel handoff-sdc-top          hand-off SDC, checked
# equiv-channel   placed partition proved against the RTL (also equiv-top)
# checks          the project's own checks     checks-bad     their failing cases
# picture-channel picture-top                  layout pictures

.PHONY: help
help:
	@sed -n '/^# handoff/,/^# picture/p' Makefile | cut -c3-
