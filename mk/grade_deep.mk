# ============================================================================
# mk/grade_deep.mk    Release 1.4: sources of the deep-history derivative
# ============================================================================

# The derivative is the 1.3 function with 256 samples of history a channel.
# Its sources are a copy of rtl/, tb/, model/ and tests/ with the 1.1
# patches, the grade's, those of release 1.3 and then the derivative's own
# applied in that order, built with RBF_LANES = 4.
GRADE_DEEP_DIR     := grade/deep
GRADE_DEEP_BUILD   := $(BUILD)/deep
GRADE_DEEP_SRC     := $(GRADE_DEEP_BUILD)/src
GRADE_DEEP_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/lanes4/*.patch)) \
                      $(sort $(wildcard eco/floor_status/*.patch)) \
                      $(sort $(wildcard $(GRADE_DEEP_DIR)/*.patch))
GRADE_DEEP_INPUTS  := $(GRADE_DEEP_PATCHES) $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))
GRADE_DEEP_RTL     := $(addprefix $(GRADE_DEEP_SRC)/,$(RTL_gomphrena_rbf))

.PHONY: deep-src

deep-src: $(GRADE_DEEP_SRC)/applied

$(GRADE_DEEP_BUILD)/stamps/src.sha: $(GRADE_DEEP_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_DEEP_INPUTS) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(GRADE_DEEP_SRC)/applied: $(GRADE_DEEP_BUILD)/stamps/src.sha
	@echo "deep: sources"
	@rm -rf $(GRADE_DEEP_SRC) && mkdir -p $(GRADE_DEEP_SRC)
	@cp -r $(ECO_TREES) $(GRADE_DEEP_SRC)/
	@for p in $(GRADE_DEEP_PATCHES); do \
	  patch -d $(GRADE_DEEP_SRC) -p1 -s --no-backup-if-mismatch < $$p \
	    || { echo "deep: $$p does not apply"; exit 1; }; \
	done
	@touch $@

$(GRADE_DEEP_RTL): $(GRADE_DEEP_SRC)/applied ;

# ----------------------------------------------------------------------------
# Vectors of the derivative
# ----------------------------------------------------------------------------
# The copy's model writes every run at four lanes and 256 samples of history.
GRADE_DEEP_VECTOR_ARGS := --lanes 4 --depth 256

.PHONY: deep-vectors deep-vectors-check deep-model-test

deep-vectors: $(GRADE_DEEP_SRC)/vectors.done

$(GRADE_DEEP_SRC)/vectors.done: $(GRADE_DEEP_SRC)/applied
	@echo "deep: vectors"
	@cd $(GRADE_DEEP_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/make_vectors.py --out tests/cases \
	  $(GRADE_DEEP_VECTOR_ARGS) > $(abspath $(GRADE_DEEP_BUILD))/vectors.log 2>&1 \
	  || { tail -n 20 $(abspath $(GRADE_DEEP_BUILD))/vectors.log; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# Checks of the derivative's vectors and model
# ----------------------------------------------------------------------------
# Runs that the derivative's benches and extra benches name by their plusargs
GRADE_DEEP_RUNS = $(sort $(patsubst +test=%,%,$(shell grep -oh '+test=[a-z0-9_]*' \
                    designs/gomphrena_rbf_deep.json designs/rbf_partition_deep.json \
                    signoff/gomphrena_rbf_deep.toml signoff/rbf_partition_deep.toml)))

# Release 1.3's copy, and the copy's runs written again at depth 128
GRADE_DEEP_RELEASED := $(BUILD)/gomphrena_rbf_floor_status/src
GRADE_DEEP_AT_128   := $(GRADE_DEEP_BUILD)/depth128

# The copy's vectors must equal a fresh write of its model at depth 256, and
# every named run must declare four lanes, which a file left from release 1.0
# does not. Written at depth 128, the copy's model must give release 1.3's
# vectors file for file, so the depth setting leaves the released sets as
# they are.
deep-vectors-check: $(GRADE_DEEP_SRC)/vectors.done $(GRADE_DEEP_RELEASED)/vectors.done
	@cd $(GRADE_DEEP_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/make_vectors.py --out tests/cases --check \
	  $(GRADE_DEEP_VECTOR_ARGS) > $(abspath $(GRADE_DEEP_BUILD))/vectors-check.log 2>&1 \
	  || { grep FAIL $(abspath $(GRADE_DEEP_BUILD))/vectors-check.log; exit 1; }
	@for run in $(GRADE_DEEP_RUNS); do \
	  sed -n 2p $(GRADE_DEEP_SRC)/tests/cases/$$run.vec 2>/dev/null | grep -qx '0 lanes 4' \
	    || { echo "deep: $$run.vec is not written at four lanes"; exit 1; }; \
	done
	@rm -rf $(GRADE_DEEP_AT_128) && mkdir -p $(GRADE_DEEP_AT_128)
	@cd $(GRADE_DEEP_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/make_vectors.py --lanes 4 --depth 128 \
	  --out $(abspath $(GRADE_DEEP_AT_128)) > $(abspath $(GRADE_DEEP_BUILD))/vectors-128.log 2>&1 \
	  || { tail -n 20 $(abspath $(GRADE_DEEP_BUILD))/vectors-128.log; exit 1; }
	@for file in $(GRADE_DEEP_AT_128)/*.vec; do \
	  cmp -s $$file $(GRADE_DEEP_RELEASED)/tests/cases/$$(basename $$file) \
	    || { echo "deep: $$(basename $$file) at depth 128 differs from release 1.3's"; exit 1; }; \
	done
	@echo "deep: $(words $(GRADE_DEEP_RUNS)) bench runs at four lanes, all vectors equal to the patched model's," \
	  "and $$(ls $(GRADE_DEEP_AT_128)/*.vec | wc -l) runs at depth 128 equal to release 1.3's"

# Every model test runs in the copy at depth 256, after the copy's vectors
# are written
deep-model-test: $(GRADE_DEEP_SRC)/vectors.done
	@cd $(GRADE_DEEP_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) -m unittest discover \
	    -s model -t model -p 'test_*.py' -v > $(abspath $(GRADE_DEEP_BUILD))/model-test.log 2>&1; \
	status=$$?; cat $(abspath $(GRADE_DEEP_BUILD))/model-test.log; exit $$status
