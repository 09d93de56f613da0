# ============================================================================
# mk/eco.mk    Release 1.1: the gain-floor ECO on the routed 1.0 top
# ============================================================================

# The 1.0 sources stay as released. The ECO's RTL and test changes are
# patches under eco/gain_floor, applied in name order to a copy of rtl/,
# tb/, model/ and tests/ in the ECO's build folder. The copy's vectors are
# then written again from its model.
ECO           := gain_floor
ECO_DIR       := eco/$(ECO)
ECO_TOP       := gomphrena_rbf
ECO_BUILD     := $(BUILD)/$(ECO_TOP)_$(ECO)
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES   := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_TREES     := rtl tb model tests
ECO_INPUTS    := $(ECO_PATCHES) $(sort $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*'))
ECO_PKG       := $(filter %_pkg.sv,$(RTL_gomphrena_rbf))
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_gomphrena_rbf))
ECO_SAME_VECTORS := smoke workload

.PHONY: eco-src eco-vectors-check eco-synth

eco-src: $(ECO_SRC)/applied

# The copy is made again only when the content of a patch or a source moves.
$(ECO_BUILD)/stamps/src.sha: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_SRC)/applied: $(ECO_BUILD)/stamps/src.sha
	@echo "$(ECO): sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_TREES) $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$p \
	    || { echo "$(ECO): $$p does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && $(MODEL_ENV) $(MODEL_PYTHON) model/make_vectors.py --out tests/cases \
	  > $(abspath $(ECO_BUILD))/vectors.log 2>&1 || { tail -n 20 $(ECO_BUILD)/vectors.log; exit 1; }
	@touch $@

# smoke and workload run at F = 0 and must equal the 1.0 vectors, but for
# the value that their reads of ID expect.
ECO_ID_1_0    := 47520102
ECO_ID_1_1    := 47520112

eco-vectors-check: $(ECO_SRC)/applied
	@for run in $(ECO_SAME_VECTORS); do \
	  sed 's/^\([0-9]* axi read 000\) $(ECO_ID_1_1) /\1 $(ECO_ID_1_0) /' $(ECO_SRC)/tests/cases/$$run.vec \
	    | cmp -s tests/cases/$$run.vec - \
	    || { echo "$(ECO): $$run.vec differs from release 1.0 beyond the ID reads"; exit 1; }; \
	done
	@echo "$(ECO): $(ECO_SAME_VECTORS) equal the 1.0 vectors but for the ID reads"

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
eco-synth: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory LEVEL=$(ECO_TOP) FLOW_BUILD=$(ECO_BUILD) \
	  RTL_FILES="$(ECO_RTL)" $(ECO_BUILD)/1_synth.v
