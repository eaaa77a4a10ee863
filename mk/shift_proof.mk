# ==============================================================================
# shift_proof.mk : shift-mode hold exceptions proved on final netlists
# ==============================================================================
# Included after channel_1_4.mk, top_1_4.mk, tools/equiv_shift.mk and
# checks.mk. The exceptions are read from the shift SDC of each level.

SHIFT_PROOF_CHANNEL_NETLIST ?= $(R14_CH_RESULTS)/6_final.v
SHIFT_PROOF_TOP_NETLIST     ?= $(R14_TOP_RESULTS)/6_final.v
SHIFT_PROOF_CHANNEL_SDC     ?= constraints/rtsa_channel.shift.sdc
SHIFT_PROOF_TOP_SDC         ?= constraints/rtsa_top.shift.sdc

SHIFT_PROOF     = $(PYTHON) scripts/shift_proof.py
SHIFT_PROOF_OUT = $(EQUIV_BUILD)/shift_proof
SHIFT_UNMATCHED = tests/cases/shift_exceptions_unmatched

# A netlist given on the command line is read as it is. The defaults are
# built first by the release 1.4 steps.
SHIFT_PROOF_CHANNEL_STEP = $(if $(filter file,$(origin SHIFT_PROOF_CHANNEL_NETLIST)),gds-channel-1.4)
SHIFT_PROOF_TOP_STEP     = $(if $(filter file,$(origin SHIFT_PROOF_TOP_NETLIST)),eco-top-1.4) \
                           $(SHIFT_PROOF_CHANNEL_STEP)

# The top reads the partition's netlist for its port directions only.
SHIFT_PROOF_ARGS_rtsa_channel = --level rtsa_channel --sdc $(SHIFT_PROOF_CHANNEL_SDC)
SHIFT_PROOF_ARGS_rtsa_top     = --level rtsa_top --sdc $(SHIFT_PROOF_TOP_SDC) \
                                --module $(SHIFT_PROOF_CHANNEL_NETLIST)

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# Copies of one level, cut and uncut, in DIR/in.
#   $(call shift_copies,LEVEL,NETLIST,DIR)
define shift_copies
rm -rf $3 && mkdir -p $3/in && \
{ $(SHIFT_PROOF) $(SHIFT_PROOF_ARGS_$1) --netlist $2 --out $3/in > $3/copies.log 2>&1; \
  status=$$?; cat $3/copies.log; test $$status -eq 0; }
endef

#   $(call shift_prove,LEVEL,NETLIST)
define shift_prove
start=$$(date +%s); \
$(call shift_copies,$1,$2,$(SHIFT_PROOF_OUT)/$1) && \
$(call shift_equiv,$(SHIFT_PROOF_OUT)/$1,$1); status=$$?; \
echo "$1 shift exceptions: $$(( $$(date +%s) - start )) s"; exit $$status
endef

# The failing case copies the netlist with the first chain flop whose D pin
# is cut taking its scan enable from that D net, and proves the copy.
#   $(call shift_prove_bad,LEVEL,NETLIST)
define shift_prove_bad
start=$$(date +%s); bad=$(SHIFT_PROOF_OUT)/$1_bad; \
rm -rf $$bad && mkdir -p $$bad && \
$(SHIFT_PROOF) $(SHIFT_PROOF_ARGS_$1) --netlist $2 --out $$bad --rewire-scan-enable $$bad/$1.v && \
$(call shift_copies,$1,$$bad/$1.v,$$bad/proof) && \
$(call shift_equiv_bad,$$bad/proof,$1,$$(cat $$bad/rewired.txt)); status=$$?; \
echo "$1 failing case: $$(( $$(date +%s) - start )) s"; exit $$status
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: prove-shift-exceptions prove-shift-exceptions-channel prove-shift-exceptions-top
.PHONY: prove-shift-exceptions-bad prove-shift-exceptions-channel-bad prove-shift-exceptions-top-bad
.PHONY: prove-shift-exceptions-unmatched
prove-shift-exceptions: prove-shift-exceptions-channel prove-shift-exceptions-top

prove-shift-exceptions-channel: $(SHIFT_PROOF_CHANNEL_STEP)
	@$(call shift_prove,rtsa_channel,$(SHIFT_PROOF_CHANNEL_NETLIST))

prove-shift-exceptions-top: $(SHIFT_PROOF_TOP_STEP)
	@$(call shift_prove,rtsa_top,$(SHIFT_PROOF_TOP_NETLIST))

prove-shift-exceptions-channel-bad: $(SHIFT_PROOF_CHANNEL_STEP)
	@$(call shift_prove_bad,rtsa_channel,$(SHIFT_PROOF_CHANNEL_NETLIST))

prove-shift-exceptions-top-bad: $(SHIFT_PROOF_TOP_STEP)
	@$(call shift_prove_bad,rtsa_top,$(SHIFT_PROOF_TOP_NETLIST))

# A capture pattern that names no register must stop the run before any
# proof.
prove-shift-exceptions-unmatched: $(SHIFT_PROOF_CHANNEL_STEP)
	$(call expect_failure,shift_exceptions_unmatched,^FAIL  inputs +capture pattern u_smp_if.sample_qi\* matches no cell,\
	  $(SHIFT_PROOF) --level rtsa_channel --sdc $(SHIFT_UNMATCHED)/rtsa_channel.shift.sdc \
	    --netlist $(SHIFT_PROOF_CHANNEL_NETLIST) --out $(SHIFT_PROOF_OUT)/unmatched)

# Every failing case runs, and the target fails at the end if any of them
# was not rejected.
prove-shift-exceptions-bad:
	@failed=""; \
	for target in prove-shift-exceptions-channel-bad prove-shift-exceptions-top-bad \
	              prove-shift-exceptions-unmatched; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "not rejected as expected:$$failed"; exit 1; fi; \
	echo "every shift exception failing case rejected"
