# ==============================================================================
# release_1_3.mk : checks of release 1.3
# ==============================================================================
# Included after release_1_2.mk, long_runs.mk and proofs.mk. Release 1.3
# ships the layouts of release 1.2 and adds the drift run and the gate proof
# to its checks.

.PHONY: checks-1.3
checks-1.3:
	@$(MAKE) --no-print-directory checks-1.2; layout=$$?; \
	$(MAKE) --no-print-directory check-drift-loss; drift=$$?; \
	$(MAKE) --no-print-directory prove-gate; gate=$$?; \
	test $$layout -eq 0 -a $$drift -eq 0 -a $$gate -eq 0
