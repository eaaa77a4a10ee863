# ==============================================================================
# proofs.mk : formal proofs of the top's gate decision
# ==============================================================================

SBY           ?= sby
FORMAL_OUT    := build/formal
GATE_PROOF    := tb/formal/gate_reply.sby
GATE_VERDICT  := tb/formal/proof_verdict.sh
GATE_PATCHED  := $(ECO_SOURCE)/rtl/top/gate.sv
PROOF_TIMEOUT ?= 900

# $(call run_proof,NAME,TASKS) runs the tasks two at a time in folders
# NAME_TASK and leaves sby's exit status in $$status. Each target keeps its
# own NAME, because sby's status database is shared by the folders of a name.
define run_proof
mkdir -p $(FORMAL_OUT); \
start=$$(date +%s); \
timeout $(PROOF_TIMEOUT) $(SBY) -f -j 2 --prefix $(FORMAL_OUT)/$1 $(GATE_PROOF) $2 \
  > $(FORMAL_OUT)/$1.log 2>&1; status=$$?; \
grep -E 'DONE|summary: +(failed|reached)' $(FORMAL_OUT)/$1.log; \
echo "sby exit $$status after $$(( $$(date +%s) - start )) s, log in $(FORMAL_OUT)/$1.log"
endef

# $(call mutate,NAME,SED_EXPRESSION) copies the patched gate with one line changed
define mutate
mkdir -p $(FORMAL_OUT); \
sed "$2" $(GATE_PATCHED) > $(FORMAL_OUT)/gate_$1.sv; \
changed=$$(diff $(GATE_PATCHED) $(FORMAL_OUT)/gate_$1.sv | grep -c '^>'); \
test "$$changed" -eq 1 || { echo "mutant $1 changed $$changed lines, expected 1"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Released gate
# ------------------------------------------------------------------------------
# Every reply property must be proved and every cover reached. An undecided
# property, a time-out or an error fails the target.
.PHONY: prove-gate prove-gate-bad
prove-gate: eco-source
	@$(call run_proof,gate_reply,released reached); \
	$(GATE_VERDICT) $(FORMAL_OUT)/gate_reply_released released PASS; proved=$$?; \
	$(GATE_VERDICT) $(FORMAL_OUT)/gate_reply_reached reached PASS; reached=$$?; \
	test $$status -eq 0 -a $$proved -eq 0 -a $$reached -eq 0

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------
# One gate replies a cycle late without timing valid (an extra state on its
# way to the reply), the other a cycle early with timing valid (one symbol
# step fewer). The proof of each must fail with a counterexample.
prove-gate-bad: eco-source
	@$(call mutate,no_timing_late,s/timing_valid\[c\] ? STEP_MARK_LOW : STEP_REPLY;/timing_valid[c] ? STEP_MARK_LOW : STEP_NUMBER;/); \
	$(call mutate,timing_early,s/count         <= 4'd5;/count         <= 4'd4;/); \
	$(call run_proof,gate_mutant,no_timing_late timing_early); \
	$(GATE_VERDICT) $(FORMAL_OUT)/gate_mutant_no_timing_late no_timing_late FAIL; late=$$?; \
	$(GATE_VERDICT) $(FORMAL_OUT)/gate_mutant_timing_early timing_early FAIL; early=$$?; \
	test $$late -eq 0 -a $$early -eq 0
