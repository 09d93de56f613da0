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

# The runs at F = 0 must equal the 1.0 vectors but for the value that their
# reads of ID expect, whose minor release field is 1 in release 1.1.
ECO_SAME_VECTORS := smoke workload reset_core reset_min underrun reset70 lag_limits \
                    burst_reset near_field narrow_fall release_phase lanes4_smoke lanes4_near \
                    negative_lag reload_restart stop_phase

eco-vectors-check: $(ECO_SRC)/applied
	@for run in $(ECO_SAME_VECTORS); do \
	  sed 's/^\([0-9]* axi read 000\) 4752011\([0-9a-f]\) /\1 4752010\2 /' $(ECO_SRC)/tests/cases/$$run.vec \
	    | cmp -s tests/cases/$$run.vec - \
	    || { echo "$(ECO): $$run.vec differs from release 1.0 beyond the ID reads"; exit 1; }; \
	done
	@echo "$(ECO): $(words $(ECO_SAME_VECTORS)) runs at F = 0 equal the 1.0 vectors but for the ID reads"

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
eco-synth: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory LEVEL=$(ECO_TOP) FLOW_BUILD=$(ECO_BUILD) \
	  RTL_FILES="$(ECO_RTL)" $(ECO_BUILD)/1_synth.v

# ----------------------------------------------------------------------------
# Cones and the patch of the routed top
# ----------------------------------------------------------------------------
# The ECO's stages run in a make of their own, with the top's level and the
# ECO's build folder, so that the flow's stamps and stage scripts serve.
# The patch stage writes the ECO's 7_eco.odb from the routed 1.0 top, and
# the top's finish and GDS stages then run on it as they stand.
ECO_SETTINGS  := flow/eco/$(ECO).tcl
ECO_START     := $(BUILD)/$(ECO_TOP)/8_final.odb
ECO_START_NETLIST := $(BUILD)/$(ECO_TOP)/final.v
ECO_MAKE      := $(MAKE) --no-print-directory LEVEL=$(ECO_TOP) FLOW_BUILD=$(ECO_BUILD) \
                 RTL_FILES="$(ECO_RTL)"

.PHONY: eco-cones eco-patch eco-views

eco-cones: eco-synth
	@$(ECO_MAKE) $(ECO_BUILD)/reports/eco_cones.tcl

eco-patch: eco-cones
	@$(MAKE) --no-print-directory LEVEL=$(ECO_TOP) $(ECO_START)
	@$(ECO_MAKE) $(ECO_BUILD)/stamps/eco_patch.done

eco-views: eco-patch
	@$(ECO_MAKE) -o $(ECO_BUILD)/7_eco.odb gds views

ifeq ($(FLOW_BUILD),$(ECO_BUILD))
$(eval $(call stamp,eco_cones,$(FLOW_BUILD)/1_synth.v $(ECO_START_NETLIST) $(COMMON_TCL) flow/common/eco_cones.tcl \
    flow/eco/cone_taps.py flow/eco/netsim.py \
    $(ECO_SETTINGS),$(STAGE_WORDS)))
$(eval $(call stamp,eco_patch,$(ECO_START) $(FLOW_BUILD)/reports/eco_cones.tcl $(BACKEND_TCL) \
    $(SDC_FILES) flow/common/eco_patch.tcl flow/common/repair_procs.tcl $(CLOCK_NET_TCL) $(CLOCK_ACCESS_TCL) $(ECO_SETTINGS) \
    $(RULE_TCL) $(ROUTE_HOOK) $(ECO_HOOK),$(BACKEND_WORDS)))

$(FLOW_BUILD)/reports/eco_cones.tcl: $(FLOW_BUILD)/stamps/eco_cones.sha
	$(call stage,eco_cones,6_eco_cones,ECO_SETTINGS=$(ECO_SETTINGS) ECO_START_NETLIST=$(ECO_START_NETLIST))

$(FLOW_BUILD)/stamps/eco_patch.done: $(FLOW_BUILD)/stamps/eco_patch.sha
	$(call stage,eco_patch,7_eco_patch,$(CORNER_LIBS) ECO_SETTINGS=$(ECO_SETTINGS) ECO_START=$(ECO_START) \
	  ROUTE_HOOK=$(ROUTE_HOOK) ECO_HOOK=$(ECO_HOOK))
	@touch $@
endif

# ----------------------------------------------------------------------------
# Frozen exceptions
# ----------------------------------------------------------------------------
# The sign-off configuration lists every start cell that the patch removed
# or moved. eco-except writes that list from the patch stage's report, and
# eco-except-check fails where the committed list is out of date.
ECO_CONFIG    := signoff/$(ECO_TOP)_$(ECO).toml
ECO_CELLS     := $(ECO_BUILD)/reports/7_eco_patch_cells.txt

.PHONY: eco-except eco-except-check

eco-except: eco-patch
	@python3 flow/eco/frozen_except.py --report $(ECO_CELLS) --config $(ECO_CONFIG)

eco-except-check: eco-patch
	@python3 flow/eco/frozen_except.py --report $(ECO_CELLS) --config $(ECO_CONFIG) --check
