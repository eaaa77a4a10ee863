# ==============================================================================
# long_runs.mk : testbench runs kept out of the bench list
# ==============================================================================
# Included after eco.mk. The runs take the patched testbench and run it in the
# four-state simulator, which takes the drift run in about half a minute.

ifndef SIM_FOUR_STATE
include tools/sim.mk
endif

LONG_RUNS := build/long_runs

# the bench's clock period, as the sign-off command appends it
DRIFT_LOSS_ARGS := +test=drift_loss +timeout_us=10000 +max_errors=12 +period_ns=1.0

# $(call long_run,pass|fail,NAME,RTL_ROOT,PLUSARGS[,TESTBENCH])
define long_run
SIMULATE="$(SIM_FOUR_STATE) --timescale 1ns/1ps" \
  scripts/long_run.sh $1 $2 $(LONG_RUNS)/$2 $3 $(or $5,$(ECO_SOURCE)/tb/rtsa_tb.sv) $4
endef

# ------------------------------------------------------------------------------
# Drift and loss of lock
# ------------------------------------------------------------------------------
# The released RTL must pass. The RTL without the tracker patch must fail on
# the windows of one chain that it drops after the loss.
NO_TRACKER         := $(LONG_RUNS)/no_tracker
NO_TRACKER_PATCHES := $(filter-out %/tracker.patch %/testbench.patch,$(ECO_PATCHES))

.PHONY: check-drift-loss check-drift-loss-bad
check-drift-loss: eco-source
	@$(call long_run,pass,drift_loss,$(ECO_SOURCE),$(DRIFT_LOSS_ARGS))

check-drift-loss-bad: eco-source
	@rm -rf $(NO_TRACKER) && mkdir -p $(NO_TRACKER) && cp -r rtl $(NO_TRACKER)/ && \
	for patch in $(NO_TRACKER_PATCHES); do patch -s -p1 -d $(NO_TRACKER) < $$patch || exit 1; done && \
	if cmp -s $(NO_TRACKER)/rtl/channel/tracker.sv $(ECO_SOURCE)/rtl/channel/tracker.sv; then \
	  echo "drift_loss_bad: the tracker is the released one, so the run proves nothing"; exit 1; \
	fi && \
	EXPECT_LINE='only window k\+2 = [0-9]+ may be dropped' \
	  $(call long_run,fail,drift_loss_bad,$(NO_TRACKER),$(DRIFT_LOSS_ARGS))
