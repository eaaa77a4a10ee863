# ==============================================================================
# ci.mk : checks run on every landing
# ==============================================================================

PYTHON   ?= python3
CI_OUT   ?= build/signoff-ci

# Cores of the machine's 15. The function sides take about twice as long
# as the layout side, which runs one step at a time, so they get the most.
CI_CHANNEL_CORES ?= 6
CI_TOP_CORES     ?= 6
CI_LAYOUT_CORES  ?= 3

# The layout tool's own database is not readable by the sign-off tools, so the
# placement must leave a DEF beside it.
CHANNEL_PLACED_DEF ?= $(CHANNEL_RESULTS)/3_place.def
TOP_PLACED_DEF     ?= $(TOP_RESULTS)/3_place.def

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py
BAD_FLOORPLAN   = tests/cases/floorplan_bad

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------
# The function checks of each level and the layout steps run side by side,
# each in order, and the first failure stops its side. The layout flow is
# not safe for parallel make, so the sides are separate make runs, and the
# function logs are printed at the end. They check what release 1.7 ships:
# the bench, coverage and mutants of the 1.6 partition's RTL and of the 1.7
# top's RTL, the 1.6 partition netlist placed with its own settings and held
# to the placed-design, floorplan and scan rules, its proof against the 1.6
# RTL, the early sign-off of the placed partition and of the 1.7 top on its
# synthesized netlist, the drift run and the gate proof on the 1.7 RTL, and
# the failing cases of the project's checks. The shift-mode proofs read
# final netlists, so they run in make signoff. The layouts of every release
# are built and signed off by make signoff, signoff-1.6, signoff-1.5,
# signoff-1.4, signoff-1.3, signoff-1.1 and signoff-1.0.
.PHONY: ci ci-function-channel ci-function-top ci-layout
ci:
	$(MAKE) --no-print-directory source-1.6 source-1.7
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-function-channel > $(CI_OUT)/function_channel.log 2>&1 & channel=$$!; \
	$(MAKE) --no-print-directory ci-function-top > $(CI_OUT)/function_top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$channel; channel_status=$$?; wait $$top; top_status=$$?; \
	echo "---- function checks, partition"; cat $(CI_OUT)/function_channel.log; \
	echo "---- function checks, top"; cat $(CI_OUT)/function_top.log; \
	test $$layout -eq 0 -a $$channel_status -eq 0 -a $$top_status -eq 0

ci-function-channel:
	signoff run signoff/rtsa_channel_1_6.toml --only lock,design,bench,coverage,mutants -j $(CI_CHANNEL_CORES) \
	  --out $(CI_OUT)/rtsa_channel_1_6

ci-function-top:
	signoff run signoff/rtsa_top_1_7.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_CORES) \
	  --out $(CI_OUT)/rtsa_top_1_7

CI_LAYOUT_MAKE = $(MAKE) --no-print-directory THREADS=$(CI_LAYOUT_CORES) CHECK_THREADS=$(CI_LAYOUT_CORES)

ci-layout:
	$(CI_LAYOUT_MAKE) check-floorplan-bad
	$(CI_LAYOUT_MAKE) ci-place-channel
	$(CI_LAYOUT_MAKE) ci-check-placed-channel
	$(CI_LAYOUT_MAKE) ci-check-placed-bad
	$(CI_LAYOUT_MAKE) ci-check-floorplan-channel
	$(CI_LAYOUT_MAKE) ci-equiv-channel
	$(CI_LAYOUT_MAKE) ci-equiv-channel-bad
	signoff run signoff/rtsa_channel_1_6.toml --early $(CI_PLACED_DEF) -j $(CI_LAYOUT_CORES) \
	  --out $(CI_OUT)/rtsa_channel_1_6.early
	$(CI_LAYOUT_MAKE) synth-top-1.7
	signoff run signoff/rtsa_top_1_7.toml --early $(R17_TOP_NETLIST) -j $(CI_LAYOUT_CORES) \
	  --out $(CI_OUT)/rtsa_top_1_7.early
	$(CI_LAYOUT_MAKE) check-drift-loss-1.7
	$(CI_LAYOUT_MAKE) prove-gate-1.7
	$(CI_LAYOUT_MAKE) checks-bad

# ------------------------------------------------------------------------------
# Floorplan and scan rules
# ------------------------------------------------------------------------------
.PHONY: check-floorplan-channel check-floorplan-top check-floorplan-bad ci-check-floorplan-channel
check-floorplan-channel:
	$(FLOORPLAN_CHECK) --level rtsa_channel --def $(CHANNEL_PLACED_DEF) \
	  --config $(CHANNEL_CONFIG) --netlist $(CHANNEL_NETLIST)

# The 1.6 partition as CI places it (ci-place-channel)
ci-check-floorplan-channel:
	$(FLOORPLAN_CHECK) --level rtsa_channel --def $(CI_PLACED_DEF) \
	  --config $(R16_CH_CONFIG) --netlist $(R16_CHANNEL_NETLIST)

check-floorplan-top:
	$(FLOORPLAN_CHECK) --level rtsa_top --def $(TOP_PLACED_DEF) \
	  --config $(TOP_CONFIG) --netlist $(TOP_NETLIST) --var CHANNEL_VIEWS=$(abspath $(TOP_CHANNEL_VIEWS))

# The case holds a pin on the wrong edge and a cell in the keep-out. The check
# must exit 1 and fail exactly the rules listed with the case.
check-floorplan-bad:
	@mkdir -p $(CI_OUT)
	@log=$(CI_OUT)/floorplan_bad.log; \
	$(FLOORPLAN_CHECK) --level rtsa_top --def $(BAD_FLOORPLAN)/rtsa_top.def \
	  --config $(BAD_FLOORPLAN)/config.mk --only outline,keepout,pins,partitions,macros,layers \
	  > $$log 2>&1; status=$$?; cat $$log; \
	grep '^FAIL' $$log | cut -c7-28 | sed 's/ *$$//' | sort > $$log.failed; \
	if [ $$status -eq 1 ] && sort $(BAD_FLOORPLAN)/expected_failures.txt | cmp -s - $$log.failed; then \
	  echo "bad floorplan rejected as expected"; \
	else \
	  echo "bad floorplan: exit $$status, failed rules differ from $(BAD_FLOORPLAN)/expected_failures.txt"; \
	  exit 1; \
	fi
