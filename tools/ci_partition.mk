# ==============================================================================
# ci_partition.mk : patched partition placed and checked in CI
# ==============================================================================
# Included after flow.mk, equiv.mk, eco.mk, channel_1_4.mk and
# release_1_6.mk, whose paths, steps and stamps it uses. No released layout
# is read or written here.

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The netlist of the 1.6 RTL with the 1.6 partition's own settings, hooks,
# pins and cell list, as place-channel-1.6 runs them, through detailed
# placement in a work folder of its own.
CI_PLACED         := $(R16_BUILD)/rtsa_channel/placed
CI_PLACED_RESULTS := $(CI_PLACED)/results/asap7/rtsa_channel/base
CI_PLACED_DB      := $(CI_PLACED_RESULTS)/3_place.odb
CI_PLACED_DEF     := $(CI_PLACED_RESULTS)/3_place.def
CI_PLACE_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(R16_CH_CONFIG)) \
  WORK_HOME=$(abspath $(CI_PLACED)) \
  SYNTH_NETLIST_FILES=$(abspath $(R16_CHANNEL_NETLIST)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

.PHONY: ci-place-channel
ci-place-channel: synth-channel-1.6
	$(call if_changed,$(R16_BUILD)/stamps/placed-channel.sha,\
	  $(R16_CHANNEL_NETLIST) $(R16_CH_RELEASED_PINS) $(CHANNEL_SDC) $(R16_CH_SCRIPTS),\
	  rm -rf $(CI_PLACED) && mkdir -p $(CI_PLACED) && \
	  { $(CI_PLACE_FLOW) place > $(CI_PLACED)/place.log 2>&1 \
	    || { tail -20 $(CI_PLACED)/place.log; false; }; } && \
	  echo "rtsa_channel 1.6 netlist placed with the 1.6 settings: $(CI_PLACED_DEF)")

# ------------------------------------------------------------------------------
# Placed-design check
# ------------------------------------------------------------------------------
# The halo comes from the partition's settings. The SRAMs stand upright,
# with one of each facing pair mirrored, so R0 and MY are the orientations
# allowed.
PLACED_CHECK      := flow/scripts/check_placed.tcl
PLACED_ORIENTS    := R0 MY
PLACED_CHECK_OUT  := $(CI_PLACED)/check
BAD_PLACED        := tests/cases/placed_bad
BAD_PLACED_OUT    := $(CI_PLACED)/check_bad

#   $(call placed_check,OUT,SDC_FILES,EDIT)
define placed_check
mkdir -p $1 && \
halo=$$($(CI_PLACE_FLOW) print-MACRO_PLACE_HALO | sed -n 's/^MACRO_PLACE_HALO: *//p') && \
FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(CI_PLACED_DEF) PLACED_SDC="$(abspath $2)" \
PLACED_EDIT=$(if $3,$(abspath $3)) PLACED_REPORTS=$(abspath $1) \
MACRO_PLACE_HALO="$$halo" MACRO_ORIENTATIONS="$(PLACED_ORIENTS)" \
  $(LAYOUT) -threads $(THREADS) -exit $(PLACED_CHECK) > $1/check.log 2>&1
endef

# The rule lines are shown, and the log's end as well where the check
# failed without a FAIL line, having stopped on an error.
#   $(call placed_lines,OUT)
define placed_lines
grep -E '^(PASS|FAIL|placed_bad:) ' $1/check.log; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL' $1/check.log; then tail -5 $1/check.log; fi
endef

.PHONY: ci-check-placed-channel ci-check-placed-bad
ci-check-placed-channel:
	@$(call placed_check,$(PLACED_CHECK_OUT),$(CHANNEL_SDC)); status=$$?; \
	$(call placed_lines,$(PLACED_CHECK_OUT)); \
	echo "placed check exit $$status: $(PLACED_CHECK_OUT)/check.log"; test $$status -eq 0

# The case adds an SDC that names a missing port and drops an output's
# delay, and its Tcl step moves one SRAM onto another and opens one cell's
# VSS in the session's copy of the placed design. The check must exit 1 and
# fail exactly the rules listed with the case.
ci-check-placed-bad:
	@$(call placed_check,$(BAD_PLACED_OUT),$(CHANNEL_SDC) $(BAD_PLACED)/rtsa_channel.extra.sdc,\
	  $(BAD_PLACED)/break_placed.tcl); status=$$?; \
	$(call placed_lines,$(BAD_PLACED_OUT)); \
	grep '^FAIL' $(BAD_PLACED_OUT)/check.log | cut -c7-28 | sed 's/ *$$//' | sort > $(BAD_PLACED_OUT)/failed.txt; \
	if [ $$status -eq 1 ] && sort $(BAD_PLACED)/expected_failures.txt | cmp -s - $(BAD_PLACED_OUT)/failed.txt; then \
	  echo "bad placed design rejected as expected"; \
	else \
	  echo "bad placed design: exit $$status, failed rules differ from $(BAD_PLACED)/expected_failures.txt"; \
	  exit 1; \
	fi

# ------------------------------------------------------------------------------
# Equivalence with the patched RTL
# ------------------------------------------------------------------------------
# As equiv-channel, with the 1.6 RTL and its synthesis stages as hints.
CI_EQUIV     := $(EQUIV_BUILD)/rtsa_channel_1_6_placed
CI_EQUIV_BAD := $(EQUIV_BUILD)/rtsa_channel_1_6_placed_bad

.PHONY: ci-equiv-channel ci-equiv-channel-bad
ci-equiv-channel: ci-place-channel
	$(call if_changed,$(R16_BUILD)/stamps/placed-equiv-channel.sha,\
	  $(R16_BUILD)/stamps/source.sha $(CI_PLACED_DB) $(R16_BUILD)/rtsa_channel/synth/stages/ladder.txt \
	  tools/equiv.mk tools/equiv_netlist.tcl tools/equiv_channel.yaml.in,\
	  rm -rf $(CI_EQUIV) && mkdir -p $(CI_EQUIV)/in && \
	  $(call equiv_reference,$(CI_EQUIV),rtsa_channel,$(R16_CHANNEL_RTL),$(CHANNEL_REF_LIBS)) && \
	  $(call equiv_netlist,$(CI_EQUIV),$(CI_PLACED_DB),rtsa_channel) && \
	  cp -r $(R16_BUILD)/rtsa_channel/synth/stages $(CI_EQUIV)/in/stages && \
	  $(call equiv_job,$(CI_EQUIV),tools/equiv_channel.yaml.in) && \
	  $(call equiv_run,$(CI_EQUIV)))

# One gate before a register port swapped in a copy of the proved netlist,
# which the checker must reject with exit 1.
ci-equiv-channel-bad: ci-equiv-channel
	$(call equiv_bad,$(CI_EQUIV),$(CI_EQUIV_BAD))
