# ==============================================================================
# Makefile : Crosswind-RTSA build targets
# ==============================================================================
# Tool commands live in tools/, whose README names the tool of each step.

.DEFAULT_GOAL := handoff

include tools/flow.mk
include tools/top_flow.mk
include tools/handoff.mk
include tools/equiv.mk
include tools/eco.mk
include tools/release_1_2.mk
include tools/partition_layout.mk
include tools/channel_1_4.mk
include tools/top_1_4.mk
include tools/top_layout.mk
include tools/top_1_5.mk
include tools/partition_equiv.mk
include tools/equiv_1_4.mk
include tools/release_1_6.mk
include tools/release_1_7.mk
include tools/equiv_shift.mk
include tools/long_runs.mk
include mk/proofs.mk
include mk/release_1_3.mk
include mk/ci.mk
include tools/ci_partition.mk
include mk/checks.mk
include mk/release_1_4.mk
include mk/release_1_5.mk
include mk/release_1_6.mk
include mk/release_1_7.mk
include mk/shift_proof.mk

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The default goal builds release 1.7: the 1.6 partition, the top laid out
# again from the 1.7 RTL, and what chip integration takes for each level:
# GDS, LEF, Liberty and SPEF at every corner, the final netlist, the SDC of
# both modes at every corner, the hold buffer report and the order of every
# chain. Releases 1.0 and 1.1 and the 1.2 top are built on the way, for the
# pins that both levels keep. handoff-1.6 (the 1.6 partition and top),
# handoff-1.5 (the 1.4 partition and the 1.5 top), handoff-1.4,
# handoff-1.3, handoff-1.1 and handoff-1.0 gather the same for the earlier
# releases. A hold buffer budget that is exceeded shows in the report and
# fails only the checks.
HANDOFF     := build/handoff
HANDOFF_1_1 := build/handoff-1.1
HANDOFF_1_0 := build/handoff-1.0

# $(call hold_report,LEVEL,NETLIST,SDC,MODULE_OPTIONS,FOLDER)
define hold_report
$(HOLD_CHECK) --level $1 --netlist $2 --sdc $3 $4 --report $5/$1/$1.hold_buffers.rpt > /dev/null; \
verdict=$$(grep "hold buffer area" $5/$1/$1.hold_buffers.rpt) \
  || { cat $5/$1/$1.hold_buffers.rpt; false; } && echo "$1: $$verdict"
endef

# $(call gather,FOLDER,CHANNEL_VIEWS,CHANNEL_SDC_OUT,CHANNEL_NETLIST,TOP_RESULTS,TOP_VIEWS,TOP_SDC_OUT[,TOP_FUNC_SDC])
define gather
rm -rf $1 && mkdir -p $1/rtsa_channel $1/rtsa_top
cp $2/rtsa_channel.gds $2/rtsa_channel.lef $2/rtsa_channel_*.lib $2/rtsa_channel_*.spef \
   $3/*.sdc $1/rtsa_channel/
cp $4 $1/rtsa_channel/rtsa_channel.v
cp $5/6_final.gds $1/rtsa_top/rtsa_top.gds
cp $5/6_final.v $1/rtsa_top/rtsa_top.v
cp $6/rtsa_top.lef $6/rtsa_top_*.lib $6/rtsa_top_*.spef $7/*.sdc $1/rtsa_top/
@$(call hold_report,rtsa_channel,$4,$(CHANNEL_SDC),,$1)
@$(call hold_report,rtsa_top,$5/6_final.v,$(or $8,$(TOP_SDC)),--module $4,$1)
@echo "hand-off views in $1"
endef

.PHONY: handoff handoff-1.1 handoff-1.0
handoff: handoff-1.7

handoff-1.1: eco-views-channel eco-handoff-sdc-channel eco-views-top eco-handoff-sdc-top
	$(call gather,$(HANDOFF_1_1),$(ECO_CHANNEL_VIEWS),$(ECO_CHANNEL_SDC_OUT),$(ECO_CHANNEL_RESULTS)/6_final.v,\
	  $(ECO_TOP_RESULTS),$(ECO_TOP_VIEWS),$(ECO_TOP_SDC_OUT))

handoff-1.0: gds-channel views-channel handoff-sdc-channel gds-top views-top handoff-sdc-top
	$(call gather,$(HANDOFF_1_0),$(CHANNEL_VIEWS),$(CHANNEL_SDC_OUT),$(CHANNEL_FINAL_NETLIST),\
	  $(TOP_RESULTS),$(TOP_OWN_VIEWS),$(TOP_SDC_OUT))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Release 1.7 from a clean checkout: releases 1.0 and 1.1 to GDS and the 1.2
# top, for the pins that both levels keep, the 1.6 partition, the 1.7 top
# and its ECO stage, the sign-off command on the 1.6 partition (first, since
# the top's levels check reads its verdict) and on the 1.7 top, then the
# project's own checks on the 1.7 layouts, the shift-mode proofs, the drift
# run, the gate proof and the repairs' failing cases. One whole sign-off runs
# at a time. SIGNOFF_FLAGS passes options such as --record, after a change
# that moves the figures. signoff-1.6, signoff-1.5, signoff-1.4,
# signoff-1.3, signoff-1.1 and signoff-1.0 run the same on the earlier
# releases.
SIGNOFF_FLAGS ?=

# $(call sign_off,CHANNEL_CONFIG,TOP_CONFIG,CHECKS_TARGET)
define sign_off
signoff run signoff/$1.toml $(SIGNOFF_FLAGS) --out build/signoff/$1; \
channel=$$?; \
signoff run signoff/$2.toml $(SIGNOFF_FLAGS) --out build/signoff/$2; \
top=$$?; \
$(MAKE) --no-print-directory $3; \
checks=$$?; \
test $$channel -eq 0 -a $$top -eq 0 -a $$checks -eq 0
endef

.PHONY: signoff signoff-1.6 signoff-1.5 signoff-1.4 signoff-1.3 signoff-1.1 signoff-1.0
signoff: handoff-1.7
	$(call sign_off,rtsa_channel_1_6,rtsa_top_1_7,checks-1.7)

signoff-1.6: handoff-1.6
	$(call sign_off,rtsa_channel_1_6,rtsa_top_1_6,checks-1.6)

signoff-1.5: handoff-1.5
	$(call sign_off,rtsa_channel_1_4,rtsa_top_1_5,checks-1.5)

signoff-1.4: handoff-1.4
	$(call sign_off,rtsa_channel_1_4,rtsa_top_1_4,checks-1.4)

signoff-1.3: handoff-1.3
	$(call sign_off,rtsa_channel_eco,rtsa_top_1_2,checks-1.3)

signoff-1.1: handoff-1.1
	$(call sign_off,rtsa_channel_eco,rtsa_top_eco,eco-checks)

signoff-1.0: handoff-1.0
	$(call sign_off,rtsa_channel,rtsa_top,checks)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# handoff         release 1.7: the 1.6 partition, the 1.7 top, the hand-off views (default)
# handoff-1.6     release 1.6 hand-off views in build/handoff-1.6 (handoff-1.5, -1.4, -1.3, -1.1, -1.0 likewise)
# signoff         handoff, the sign-off command on the 1.6 partition and the 1.7 top, the checks on them
# signoff-1.6     the same for release 1.6 (signoff-1.5, -1.4, -1.3, -1.1, -1.0 likewise)
# source-1.7      the 1.7 RTL and testbench (synth-top-1.7 its top netlist)
# gds-top-1.7     the 1.7 top to GDS before its ECO stage (also place-, cts-, route-top-1.7)
# eco-top-1.7     the 1.7 top's ECO stage and final layout (also views-top-1.7)
# checks-1.7      the project's own checks on the 1.7 layouts, the proofs, the drift run
# check-repairs-1.7-bad  the 1.7 testbench's new checks failing on the 1.6 RTL
# pictures-1.7    the routed 1.7 top and its clk_core tree by arrival
# source-1.6      the 1.6 RTL and testbench (synth-channel-1.6, synth-top-1.6 their netlists)
# gds-channel-1.6 the 1.6 partition to GDS (also place-, cts-, route-, views-channel-1.6)
# gds-top-1.6     the 1.6 top to GDS before its ECO stage (also place-, cts-, route-top-1.6)
# eco-top-1.6     the 1.6 top's ECO stage and final layout (also views-top-1.6)
# checks-1.6      the project's own checks on the 1.6 layouts, the proofs, the drift run
# check-repairs-1.6-bad  the 1.6 testbench's new checks failing on the RTL without the 1.6 repairs
# pictures-1.6    the routed 1.6 top and partition, the top's clk_core tree by arrival
# gds-top-1.5     the 1.5 top to GDS before its ECO stage (also place-, cts-, route-top-1.5)
# eco-top-1.5     the 1.5 top's ECO stage: hold into the partitions, its final layout (views-top-1.5)
# checks-1.5      the project's own checks on the 1.5 layouts, the proofs, the drift run
# clock-sinks-top-1.5  the top's clk_core sinks by group after the tree, global and detailed routing
# pictures-1.5    the routed 1.5 top, its clk_core tree by arrival, its hold buffers against 1.4
# gds-channel-1.4 the 1.4 partition to GDS (also place-, cts-, route-, views-channel-1.4)
# eco-top-1.4     the 1.2 top changed by ECO for the 1.4 partition (also views-top-1.4)
# checks-1.4      the project's own checks on the 1.4 layouts, the drift run and the gate proof
# link-report-1.4 the chain 19 link's buffers and checks, before and after
# prove-shift-exceptions  shift-mode hold exceptions proved on both final netlists (-channel, -top; -bad)
# pictures-1.4    the routed 1.4 partition and its hold buffers against 1.1
# gds-top-1.2     the 1.2 top to GDS (also place-, cts-, route-top-1.2)
# checks-1.3      checks-1.2, the drift run and the gate proof
# check-drift-loss  the drift run on the patched RTL (check-drift-loss-bad without the tracker patch)
# prove-gate      the gate's reply cycles proved (prove-gate-bad on two mutants)
# eco-channel     partition ECO on its routed 1.0 database (also eco-top)
# equiv-eco-channel  ECO'd partition proved against the patched RTL (also equiv-eco-top)
# ci              the checks run on every landing
# ci-place-channel  patched partition netlist placed for CI, in build/eco/rtsa_channel/placed
# ci-check-placed-channel  placed-design rules on it   ci-check-placed-bad  their failing case
# ci-check-floorplan-channel  floorplan and scan rules on it
# ci-equiv-channel  it proved against the patched RTL (also ci-equiv-channel-bad)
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
	@sed -n '/^# handoff  /,/^# picture-channel/p' Makefile | cut -c3-
