# ==============================================================================
# checks.mk : project checks beyond sign-off
# ==============================================================================
# Included after the flow rules, whose result folders these read. No target
# here builds a layout: each check reads what the flow left and fails where
# its input is missing.

ifndef SIM_FOUR_STATE
include tools/sim.mk
endif

PYTHON     ?= python3
CHECKS_OUT ?= build/own_checks
TIMER      ?= $(LAYOUT)
CHECK_THREADS ?= 8

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
CHANNEL_FINAL_NETLIST ?= $(CHANNEL_RESULTS)/6_final.v
CHANNEL_FINAL_DEF     ?= $(CHANNEL_RESULTS)/6_final.def
CHANNEL_FINAL_SPEF    ?= $(CHANNEL_RESULTS)/6_final.spef
TOP_FINAL_NETLIST     ?= $(TOP_RESULTS)/6_final.v
TOP_FINAL_DEF         ?= $(TOP_RESULTS)/6_final.def
TOP_FINAL_SPEF        ?= $(TOP_RESULTS)/6_final.spef

# The RTL of the reset run; empty takes the project's own RTL.
RESET_RTL ?=

.PHONY: checks checks-bad

# Every check runs, and the target fails at the end if any of them failed.
CHECK_TARGETS = check-hold-buffers-channel check-hold-buffers-top \
  check-vt-share-channel check-vt-share-top check-gate-latency check-reset check-reset-netlist \
  check-flat-timing check-clock-tree check-clock-slew \
  check-scan-shift-channel check-scan-shift-top check-abstract-top

BAD_TARGETS = check-hold-buffers-bad check-vt-share-bad check-gate-latency-bad \
  check-reset-bad check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad \
  check-scan-shift-bad check-abstract-bad check-drift-loss-bad prove-gate-bad \
  check-released-pins-bad check-dead-cells-bad check-repairs-1.6-bad check-repairs-1.7-bad

checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every check passed"

checks-bad:
	@failed=""; \
	for target in $(BAD_TARGETS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "not rejected as expected:$$failed"; exit 1; fi; \
	echo "every bad case rejected"

# A bad case must make its check exit 1 with the named FAIL line.
#   $(call expect_failure,NAME,FAIL_PATTERN,COMMAND)
define expect_failure
	@mkdir -p $(CHECKS_OUT)/bad
	@log=$(CHECKS_OUT)/bad/$1.log; \
	$3 > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status -eq 1 ] && grep -q -E '$2' $$log; then \
	  echo "$1 rejected as expected"; \
	else \
	  echo "$1: exit $$status, expected 1 and a line matching '$2'"; exit 1; \
	fi
endef

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
HOLD_CHECK = $(PYTHON) scripts/check_hold_buffers.py
HOLD_BAD   = tests/cases/hold_buffers_over

.PHONY: check-hold-buffers-channel check-hold-buffers-top check-hold-buffers-bad
HOLD_CHANNEL_BUDGETS ?=

check-hold-buffers-channel:
	$(HOLD_CHECK) --level rtsa_channel --netlist $(CHANNEL_FINAL_NETLIST) --sdc $(CHANNEL_SDC) \
	  $(HOLD_CHANNEL_BUDGETS)

# A release may set budgets below the specification's 10%, in all and by class.
HOLD_TOP_BUDGETS ?=

check-hold-buffers-top:
	$(HOLD_CHECK) --level rtsa_top --netlist $(TOP_FINAL_NETLIST) --sdc $(TOP_SDC) \
	  --module $(CHANNEL_FINAL_NETLIST) $(HOLD_TOP_BUDGETS)

# One buffer of each kind in a few cells: far over the budget, and each must
# be counted under its own heading.
check-hold-buffers-bad:
	$(call expect_failure,hold_buffers_over,^FAIL  hold buffer area,\
	  $(HOLD_CHECK) --level rtsa_channel --netlist $(HOLD_BAD)/rtsa_channel.v --sdc $(CHANNEL_SDC))
	@sed -n 's/^ \{6\}\(crossing\|sram pin\|scan\|partition\|port\|other\) \+\([0-9]\+\) .*/\1 \2/p' \
	  $(CHECKS_OUT)/bad/hold_buffers_over.log | cmp -s - $(HOLD_BAD)/expected.txt \
	  || { echo "hold_buffers_over: rows differ from $(HOLD_BAD)/expected.txt"; exit 1; }
	$(call expect_failure,hold_buffers_scan_over,^FAIL  scan buffer area,\
	  $(HOLD_CHECK) --level rtsa_channel --netlist $(HOLD_BAD)/rtsa_channel.v --sdc $(CHANNEL_SDC) \
	    --budget 100 --class-budget scan=0.5)

# ------------------------------------------------------------------------------
# Top abstract
# ------------------------------------------------------------------------------
ABSTRACT_CHECK = $(PYTHON) scripts/check_abstract_lef.py --macro rtsa_top

.PHONY: check-abstract-top check-abstract-bad
check-abstract-top:
	$(ABSTRACT_CHECK) --lef $(TOP_OWN_VIEWS)/rtsa_top.lef

# An M4 obstruction reaches into the PLL keep-out, and nothing else is wrong.
check-abstract-bad:
	$(call expect_failure,abstract_keepout,^FAIL  keep-out +1 M4 obstructions inside,\
	  $(ABSTRACT_CHECK) --lef tests/cases/abstract_keepout/rtsa_top.lef)
	@test $$(grep -c "^FAIL" $(CHECKS_OUT)/bad/abstract_keepout.log) -eq 1 \
	  || { echo "abstract_keepout: more than the keep-out failed"; exit 1; }

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
VT_CHECK = $(PYTHON) scripts/check_vt_share.py

.PHONY: check-vt-share-channel check-vt-share-top check-vt-share-bad
check-vt-share-channel:
	$(VT_CHECK) --level rtsa_channel --layout $(CHANNEL_FINAL_DEF)

check-vt-share-top:
	$(VT_CHECK) --level rtsa_top --layout $(TOP_FINAL_DEF)

check-vt-share-bad:
	$(call expect_failure,vt_share_over,^FAIL  slvt share,\
	  $(VT_CHECK) --level rtsa_channel --layout tests/cases/vt_share_over/rtsa_channel.v)

# ------------------------------------------------------------------------------
# Symbol gate latency
# ------------------------------------------------------------------------------
GATE_CHECK = $(PYTHON) scripts/check_gate_latency.py \
  --top-sdc $(TOP_SDC) --partition-sdc $(CHANNEL_SDC)
GATE_BAD   = tests/cases/gate_latency_long

.PHONY: check-gate-latency check-gate-latency-bad
check-gate-latency:
	$(GATE_CHECK) --top $(TOP_FINAL_NETLIST) --partition $(CHANNEL_FINAL_NETLIST)

check-gate-latency-bad:
	$(call expect_failure,gate_latency_long,^FAIL  u_chan0 +5 clk_core cycles,\
	  $(GATE_CHECK) --top $(GATE_BAD)/rtsa_top.v --partition $(GATE_BAD)/rtsa_channel.v)

# ------------------------------------------------------------------------------
# Reset from X
# ------------------------------------------------------------------------------
.PHONY: check-reset check-reset-bad
check-reset:
	SIMULATE="$(SIM_FOUR_STATE)" XCHECK_OUT=$(CHECKS_OUT)/reset_xcheck scripts/reset_xcheck.sh $(RESET_RTL)

check-reset-bad:
	$(call expect_failure,reset_x_output,^ERROR .*cfg_ack is .*x after reset,\
	  SIMULATE="$(SIM_FOUR_STATE)" XCHECK_OUT=$(CHECKS_OUT)/bad/reset_x_output \
	  scripts/reset_xcheck.sh tests/cases/reset_x_output/rtsa_top.sv)

# ------------------------------------------------------------------------------
# Flat timing, clock trees and clock slew
# ------------------------------------------------------------------------------
# One timer session for each corner and mode. TIMER=sta runs the same
# scripts in the standalone timer.
FLAT_DESIGN = FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) \
  CHANNEL_NETLIST=$(CHANNEL_FINAL_NETLIST) CHANNEL_SPEF=$(CHANNEL_FINAL_SPEF)
CHANNEL_ALONE = FLOW_HOME=$(FLOW_HOME) TOP_NETLIST= \
  CHANNEL_NETLIST=$(CHANNEL_FINAL_NETLIST) CHANNEL_SPEF=$(CHANNEL_FINAL_SPEF)
CLOCK_BAD_CASE = tests/cases/clock_late_partition
CLOCK_BAD_OUT  = $(CHECKS_OUT)/bad/clock_late_partition
CLOCK_BAD = FLOW_HOME=$(FLOW_HOME) FLAT_MODE=func \
  TOP_NETLIST=$(CLOCK_BAD_OUT)/rtsa_top.v TOP_SPEF=$(CLOCK_BAD_OUT)/rtsa_top.spef \
  CHANNEL_NETLIST=$(CLOCK_BAD_OUT)/rtsa_channel.v CHANNEL_SPEF=$(CLOCK_BAD_OUT)/rtsa_channel.spef \
  TOP_SDC=$(CLOCK_BAD_CASE)/rtsa_top.sdc CHANNEL_SDC=$(CLOCK_BAD_CASE)/rtsa_channel.sdc

# The top's constraints of each mode are one file, TOP_FUNC_SDC and
# TOP_SHIFT_SDC.
TOP_FUNC_SDC  ?= constraints/rtsa_top.func.sdc
TOP_SHIFT_SDC ?= constraints/rtsa_top.shift.sdc

# $(call timer_runs,SCRIPT,DESIGN,MODES,CORNERS,NAME)
define timer_runs
	@mkdir -p $(CHECKS_OUT)/timer; failed=0; \
	for mode in $3; do for corner in $4; do \
	  log=$(CHECKS_OUT)/timer/$5_$${mode}_$$corner.log; \
	  $2 FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    TOP_SDC=$$(test $$mode = func && echo $(TOP_FUNC_SDC) || echo $(TOP_SHIFT_SDC)) \
	    CHANNEL_SDC=constraints/rtsa_channel.$$mode.sdc \
	    $(TIMER) -threads $(CHECK_THREADS) -exit $1 > $$log 2>&1 || failed=1; \
	  if grep -q '^figures:' $$log; then sed -n '/^figures:/,$$p' $$log | sed 1d; \
	  else tail -3 $$log; failed=1; fi; \
	done; done; \
	echo "logs: $(CHECKS_OUT)/timer/$5_*"; exit $$failed
endef

.PHONY: check-flat-timing check-clock-tree check-clock-tree-channel
.PHONY: check-clock-slew check-clock-slew-channel
check-flat-timing:
	$(call timer_runs,scripts/flat_timing.tcl,$(FLAT_DESIGN),func shift,SS TT FF,flat_timing)

check-clock-tree:
	$(call timer_runs,scripts/check_clock_tree.tcl,$(FLAT_DESIGN),func,SS TT FF,clock_tree)

check-clock-tree-channel:
	$(call timer_runs,scripts/check_clock_tree.tcl,$(CHANNEL_ALONE),func,SS TT FF,clock_tree_channel)

check-clock-slew:
	$(call timer_runs,scripts/check_clock_slew.tcl,$(FLAT_DESIGN),func shift,SS TT FF,clock_slew)

check-clock-slew-channel:
	$(call timer_runs,scripts/check_clock_slew.tcl,$(CHANNEL_ALONE),func shift,SS TT FF,clock_slew_channel)

# The bad case clocks the partition through 48 buffers while the top
# launches straight from the port: hold fails at the partition's input,
# insertion and skew exceed their limits, and every buffer exceeds the
# case's slew limit.
.PHONY: check-flat-timing-bad check-clock-tree-bad check-clock-slew-bad clock-bad-case
clock-bad-case:
	@$(PYTHON) $(CLOCK_BAD_CASE)/make_case.py $(CLOCK_BAD_OUT)

check-flat-timing-bad: clock-bad-case
	$(call expect_failure,flat_timing_hold,^FAIL  hold func FF,\
	  $(CLOCK_BAD) FLAT_CORNER=FF $(TIMER) -exit scripts/flat_timing.tcl)

check-clock-tree-bad: clock-bad-case
	$(call expect_failure,clock_tree_late,^FAIL  clk_core insertion SS,\
	  $(CLOCK_BAD) FLAT_CORNER=SS $(TIMER) -exit scripts/check_clock_tree.tcl)

check-clock-slew-bad: clock-bad-case
	$(call expect_failure,clock_slew_over,^FAIL  clk_core slew func SS,\
	  $(CLOCK_BAD) FLAT_CORNER=SS $(TIMER) -exit scripts/check_clock_slew.tcl)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --threads $(CHECK_THREADS)

# Flops of each chain, as the specification gives them (section 11). The
# top's list holds the partitions' chains first.
CHANNEL_CHAIN_FLOPS ?= 1256,1256,1256,1255
TOP_OWN_CHAIN_FLOPS ?= 1349,1349,1349,1347
TOP_CHAIN_FLOPS     ?= $(subst $(space),$(comma),$(strip $(foreach copy,0 1 2 3,$(CHANNEL_CHAIN_FLOPS)))),$(TOP_OWN_CHAIN_FLOPS)
comma := ,
space := $(subst ,, )

.PHONY: check-scan-shift-channel check-scan-shift-top check-scan-shift-bad
check-scan-shift-channel:
	$(SCAN_SHIFT) --level rtsa_channel --netlist $(CHANNEL_FINAL_NETLIST) --chains 4 \
	  --flops $(CHANNEL_CHAIN_FLOPS) --clock clk_core --clock clk_smp --out $(CHECKS_OUT)/scan_shift_channel

check-scan-shift-top:
	$(SCAN_SHIFT) --level rtsa_top --netlist $(TOP_FINAL_NETLIST) --module $(CHANNEL_FINAL_NETLIST) \
	  --chains 20 --flops $(TOP_CHAIN_FLOPS) --clock scan_clk --out $(CHECKS_OUT)/scan_shift_top

# Chain 2 of the case holds a flop whose SE is tied low, so it takes D in
# shift. The other chains carry a lockup latch, mixed thresholds and an
# inverter at the output, and must shift. The lengths given for the case
# make chain 1 one flop short of its 3.
check-scan-shift-bad:
	$(call expect_failure,scan_chain_stuck,^FAIL  chain 2 ,\
	  $(SCAN_SHIFT) --level rtsa_channel --netlist tests/cases/scan_chain_stuck/rtsa_channel.v --chains 4 \
	  --flops 3$(comma)2$(comma)3$(comma)1 --clock clk_core --clock clk_smp --out $(CHECKS_OUT)/bad/scan_chain_stuck)
	@for chain in 0 1 3; do grep -q "^PASS  chain $$chain " $(CHECKS_OUT)/bad/scan_chain_stuck.log \
	  || { echo "scan_chain_stuck: chain $$chain should shift"; exit 1; }; done
	@grep -q "^FAIL  chain 1  *3 flops, the specification gives 2" $(CHECKS_OUT)/bad/scan_chain_stuck.log \
	  || { echo "scan_chain_stuck: chain 1's length should fail"; exit 1; }
	@test $$(grep -c "^FAIL  chain" $(CHECKS_OUT)/bad/scan_chain_stuck.log) -eq 2 \
	  || { echo "scan_chain_stuck: more than chain 2 and chain 1's length failed"; exit 1; }

# The same run on the final netlists, with the kit's cell models.
.PHONY: check-reset-netlist
check-reset-netlist:
	SIMULATE="$(SIM_GATES)" XCHECK_OUT=$(CHECKS_OUT)/reset_xcheck_netlist FLOW_HOME=$(FLOW_HOME) \
	  scripts/reset_xcheck.sh --netlist $(TOP_FINAL_NETLIST) $(CHANNEL_FINAL_NETLIST)
