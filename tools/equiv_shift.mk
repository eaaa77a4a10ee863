# ==============================================================================
# equiv_shift.mk : checker runs of the shift-mode hold exception proof
# ==============================================================================
# Included after equiv.mk, whose checker, libraries and build folder it uses.
# mk/shift_proof.mk writes the two copies that each run compares.

SHIFT_EQUIV_JOB     := tools/equiv_shift.yaml.in
SHIFT_EQUIV_WALL    ?= 300
SHIFT_EQUIV_THREADS ?= 4

#   $(call shift_equiv_job,DIR,TOP)
define shift_equiv_job
sed -e 's#@TOP@#$2#' -e 's#@LIB_DIR@#$(EQUIV_LIBS)#' -e 's#@WALL@#$(SHIFT_EQUIV_WALL)#' \
  -e 's#@THREADS@#$(SHIFT_EQUIV_THREADS)#' $(SHIFT_EQUIV_JOB) > $1/job.yaml
endef

# Only exit 0 is a proof. A run that outlives its budget by a minute is
# stopped and fails like exit 2 (no answer).
#   $(call shift_equiv,DIR,TOP)
define shift_equiv
$(call shift_equiv_job,$1,$2) && \
{ ( cd $1 && timeout $$(( $(SHIFT_EQUIV_WALL) + 60 )) $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 ); \
  status=$$?; grep -h "Verdict\|Found difference for" $1/eqcheck.out | sed 's/^.*\] //'; \
  echo "eqcheck exit $$status: $1/report.json"; test $$status -eq 0; }
endef

# The failing case passes only on exit 1 with a difference at the rewired
# flop's next state.
#   $(call shift_equiv_bad,DIR,TOP,FLOP)
define shift_equiv_bad
$(call shift_equiv_job,$1,$2) && \
{ ( cd $1 && timeout $$(( $(SHIFT_EQUIV_WALL) + 60 )) $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 ); \
  status=$$?; grep -h "Verdict\|Found difference for" $1/eqcheck.out | sed 's/^.*\] //'; \
  if [ $$status -eq 1 ] && grep -qF "Found difference for PO: $3.next " $1/eqcheck.out; then \
    echo "$3: next state differs, rejected as expected (exit 1)"; \
  else \
    echo "eqcheck exit $$status, expected 1 with a difference at $3.next"; false; \
  fi; }
endef
