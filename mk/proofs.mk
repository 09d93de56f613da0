# ============================================================================
# mk/proofs.mk    Formal proofs of mutants that no run can catch
# ============================================================================

PROOF_SECONDS := 3000

# The proofs read the RTL of one source tree: the 1.0 sources (release), the
# patched copy of release 1.1 (gain_floor), that of the four-lane grade
# (lanes4), that of release 1.3 (floor_status) or that of release 1.5
# (low_power). sby takes the tree's folder from PROOF_SRC.
PROOF_TREE    ?= release
PROOF_SRC_release    := .
PROOF_SRC_gain_floor := $(ECO_SRC)
PROOF_SRC_lanes4     := $(GRADE_LANES4_SRC)
PROOF_SRC_floor_status := $(FLOOR_STATUS_SRC)
PROOF_SRC_low_power   := $(GRADE_LOW_POWER_SRC)
PROOF_SRC     := $(PROOF_SRC_$(PROOF_TREE))
PROOF_DIR     ?= $(BUILD)/proofs$(if $(filter-out release,$(PROOF_TREE)),/$(PROOF_TREE))
export PROOF_SRC

# name:task of each proof, and of the weakened task that must fail
PROOFS_release        := gain_saturate:bounded out_gate:sampled
PROOF_FAULTS_release  := gain_saturate:unbounded out_gate:every_cycle
PROOFS_gain_floor     := gain_saturate:floor_bounded out_gate:sampled
PROOF_FAULTS_gain_floor := gain_saturate:floor_unbounded out_gate:every_cycle
PROOFS_lanes4         := gain_saturate:floor_bounded out_gate:lanes4_sampled
PROOF_FAULTS_lanes4   := gain_saturate:floor_unbounded out_gate:lanes4_every_cycle
PROOFS_floor_status   := gain_saturate:status_bounded out_gate:lanes4_sampled
PROOF_FAULTS_floor_status := gain_saturate:status_unbounded out_gate:lanes4_every_cycle
PROOFS_low_power      := gain_saturate:status_bounded out_gate:lanes4_sampled
PROOF_FAULTS_low_power := gain_saturate:status_unbounded out_gate:lanes4_every_cycle
PROOFS        := $(PROOFS_$(PROOF_TREE))
PROOF_FAULTS  := $(PROOF_FAULTS_$(PROOF_TREE))

PROOF_SOURCES_release    :=
PROOF_SOURCES_gain_floor := $(ECO_SRC)/applied
PROOF_SOURCES_lanes4     := $(GRADE_LANES4_SRC)/applied
PROOF_SOURCES_floor_status := $(FLOOR_STATUS_SRC)/applied
PROOF_SOURCES_low_power  := $(GRADE_LOW_POWER_SRC)/applied

.PHONY: proofs proofs-selftest proofs-patched proofs-patched-selftest

# One sby task: prints its verdict and leaves it in $$verdict
define proof_run
	name=$${item%%:*}; task=$${item##*:}; \
	start=$$(date +%s); \
	mkdir -p $(PROOF_DIR); \
	timeout $(PROOF_SECONDS) sby -f -d $(PROOF_DIR)/$$name-$$task \
	  tests/formal/$$name.sby $$task > $(PROOF_DIR)/$$name-$$task.log 2>&1; \
	verdict=$$(grep -o 'DONE ([A-Z]*' $(PROOF_DIR)/$$name-$$task.log | tail -n 1 | cut -c7-); \
	printf '%-10s %-14s %-18s %5d s  %s\n' $(PROOF_TREE) $$name $$task $$(( $$(date +%s) - start )) "$${verdict:-no verdict}"
endef

proofs: $(PROOF_SOURCES_$(PROOF_TREE))
	@test -n "$(PROOFS)" || { echo "proofs: no tree $(PROOF_TREE)"; exit 1; }
	@failed=0; \
	for item in $(PROOFS); do \
	  $(proof_run); \
	  test "$$verdict" = PASS || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "$$failed proofs did not pass"; exit 1; }

# Each weakened task drops what its proof rests on (the range of the window
# sums, or the top's sampling of the partial sums only with psum_valid) and
# must end with a failed assertion.
proofs-selftest: $(PROOF_SOURCES_$(PROOF_TREE))
	@test -n "$(PROOF_FAULTS)" || { echo "proofs: no tree $(PROOF_TREE)"; exit 1; }
	@failed=0; \
	for item in $(PROOF_FAULTS); do \
	  $(proof_run); \
	  if [ "$$verdict" != FAIL ] || ! grep -q 'failed assertion' $(PROOF_DIR)/$$name-$$task.log; then \
	    echo "$$name $$task: no counterexample"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0 || exit 1

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The gain-saturate proof reads the gain unit with the floor of release 1.1
# in the 1.1 and grade trees, and in the 1.3 tree also compares the raised
# gain that sets FLOOR. The output-gate proof reads the partition's
# accumulator, which the patches leave unchanged, at two lanes in the 1.1
# tree and at four in the others.
PROOF_PATCHED_TREES := gain_floor lanes4 floor_status

proofs-patched:
	@failed=0; \
	for tree in $(PROOF_PATCHED_TREES); do \
	  $(MAKE) --no-print-directory proofs PROOF_TREE=$$tree || failed=1; \
	done; \
	test $$failed -eq 0

proofs-patched-selftest:
	@failed=0; \
	for tree in $(PROOF_PATCHED_TREES); do \
	  $(MAKE) --no-print-directory proofs-selftest PROOF_TREE=$$tree || failed=1; \
	done; \
	test $$failed -eq 0
