# ============================================================================
# mk/grade.mk    Release 1.2: sources of the four-lane grade
# ============================================================================

# The grade is the 1.1 function at four lanes. Its sources are a copy of
# rtl/, tb/, model/ and tests/ with the 1.1 patches and then the grade's own
# patches applied in name order. The design is built from the copy with
# RBF_LANES = 4, and the grade's vectors are written by the copy's model.
GRADE_LANES4_DIR     := grade/lanes4
GRADE_LANES4_BUILD   := $(BUILD)/lanes4
GRADE_LANES4_SRC     := $(GRADE_LANES4_BUILD)/src
GRADE_LANES4_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(GRADE_LANES4_DIR)/*.patch))
GRADE_LANES4_INPUTS  := $(GRADE_LANES4_PATCHES) $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))
GRADE_LANES4_VECTOR_ARGS := --lanes 4
GRADE_LANES4_RTL     := $(addprefix $(GRADE_LANES4_SRC)/,$(RTL_gomphrena_rbf))

.PHONY: lanes4-src lanes4-vectors lanes4-vectors-check lanes4-model-test

lanes4-src: $(GRADE_LANES4_SRC)/applied
lanes4-vectors: $(GRADE_LANES4_SRC)/vectors.done

$(GRADE_LANES4_BUILD)/stamps/src.sha: $(GRADE_LANES4_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_LANES4_INPUTS) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(GRADE_LANES4_SRC)/applied: $(GRADE_LANES4_BUILD)/stamps/src.sha
	@echo "lanes4: sources"
	@rm -rf $(GRADE_LANES4_SRC) && mkdir -p $(GRADE_LANES4_SRC)
	@cp -r $(ECO_TREES) $(GRADE_LANES4_SRC)/
	@for p in $(GRADE_LANES4_PATCHES); do \
	  patch -d $(GRADE_LANES4_SRC) -p1 -s --no-backup-if-mismatch < $$p \
	    || { echo "lanes4: $$p does not apply"; exit 1; }; \
	done
	@touch $@

$(GRADE_LANES4_RTL): $(GRADE_LANES4_SRC)/applied ;

$(GRADE_LANES4_SRC)/vectors.done: $(GRADE_LANES4_SRC)/applied
	@echo "lanes4: vectors"
	@cd $(GRADE_LANES4_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/make_vectors.py --out tests/cases \
	  $(GRADE_LANES4_VECTOR_ARGS) > $(abspath $(GRADE_LANES4_BUILD))/vectors.log 2>&1 \
	  || { tail -n 20 $(abspath $(GRADE_LANES4_BUILD))/vectors.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Checks of the grade's vectors and model
# ----------------------------------------------------------------------------
# Runs that the grade's bench and extra bench name by their plusargs
GRADE_LANES4_RUNS = $(sort $(patsubst +test=%,%,$(shell grep -oh '+test=[a-z0-9_]*' \
                      designs/gomphrena_rbf_lanes4.json signoff/gomphrena_rbf_lanes4.toml)))

# The copy's vectors must equal a fresh write of its patched model, which
# also fails a run that should cross a take edge and does not. A run that
# the model does not write would keep the copied file of release 1.0, whose
# lane count is 2, so every named run must declare four lanes.
lanes4-vectors-check: $(GRADE_LANES4_SRC)/vectors.done
	@cd $(GRADE_LANES4_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/make_vectors.py --out tests/cases --check \
	  $(GRADE_LANES4_VECTOR_ARGS) > $(abspath $(GRADE_LANES4_BUILD))/vectors-check.log 2>&1 \
	  || { grep FAIL $(abspath $(GRADE_LANES4_BUILD))/vectors-check.log; exit 1; }
	@for run in $(GRADE_LANES4_RUNS); do \
	  sed -n 2p $(GRADE_LANES4_SRC)/tests/cases/$$run.vec 2>/dev/null | grep -qx '0 lanes 4' \
	    || { echo "lanes4: $$run.vec is not written at four lanes"; exit 1; }; \
	done
	@echo "lanes4: $(words $(GRADE_LANES4_RUNS)) bench runs at four lanes, all vectors equal to the patched model's"

# Every model test of the copy runs at four lanes, the vector test against
# the copy's own vector files, so the files are written first.
lanes4-model-test: $(GRADE_LANES4_SRC)/vectors.done
	@cd $(GRADE_LANES4_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) -m unittest discover \
	    -s model -t model -p 'test_*.py' -v > $(abspath $(GRADE_LANES4_BUILD))/model-test.log 2>&1; \
	status=$$?; cat $(abspath $(GRADE_LANES4_BUILD))/model-test.log; exit $$status

# ----------------------------------------------------------------------------
# Release 1.3
# ----------------------------------------------------------------------------
# The grade's metal-only change on its routed top, built as the level
# gomphrena_rbf in BUILD/gomphrena_rbf_<name> over the grade's partition
ECO_lanes4 := floor_status
