# ============================================================================
# mk/proofs.mk    Formal proofs of mutants that no run can catch
# ============================================================================

PROOF_DIR     ?= $(BUILD)/proofs
PROOF_SECONDS := 3000

# name:task of each proof, and of the weakened task that must fail
PROOFS        := gain_saturate:bounded out_gate:sampled
PROOF_FAULTS  := gain_saturate:unbounded out_gate:every_cycle

.PHONY: proofs proofs-selftest

# One sby task: prints its verdict and leaves it in $$verdict
define proof_run
	name=$${item%%:*}; task=$${item##*:}; \
	start=$$(date +%s); \
	mkdir -p $(PROOF_DIR); \
	timeout $(PROOF_SECONDS) sby -f -d $(PROOF_DIR)/$$name-$$task \
	  tests/formal/$$name.sby $$task > $(PROOF_DIR)/$$name-$$task.log 2>&1; \
	verdict=$$(grep -o 'DONE ([A-Z]*' $(PROOF_DIR)/$$name-$$task.log | tail -n 1 | cut -c7-); \
	printf '%-14s %-12s %5d s  %s\n' $$name $$task $$(( $$(date +%s) - start )) "$${verdict:-no verdict}"
endef

proofs:
	@failed=0; \
	for item in $(PROOFS); do \
	  $(proof_run); \
	  test "$$verdict" = PASS || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "$$failed proofs did not pass"; exit 1; }

# Each weakened task drops what its proof rests on (the range of the window
# sums, or the top's sampling of the partial sums only with psum_valid) and
# must end with a failed assertion.
proofs-selftest:
	@failed=0; \
	for item in $(PROOF_FAULTS); do \
	  $(proof_run); \
	  if [ "$$verdict" != FAIL ] || ! grep -q 'failed assertion' $(PROOF_DIR)/$$name-$$task.log; then \
	    echo "$$name $$task: no counterexample"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || exit 1
