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
