# ============================================================================
# mk/signoff.mk    Full rebuild, sign-off runs and own checks
# ============================================================================

TOP             := gomphrena_rbf
SIGNOFF_THREADS ?= 4
SIGNOFF_OUT     := build/signoff
OWN_DIR         := $(BUILD)/own_checks

.PHONY: signoff signoff-build signoff-level own-checks flat-timing \
        hold-paths utilization ir-sum own-figures own-checks-selftest

# ----------------------------------------------------------------------------
# Kit views by corner
# ----------------------------------------------------------------------------
# Cells and SRAMs only. The partition's own timing view stays out of the
# flat sessions, where its netlist stands in for it.
corner_name = $(STDCELL_$(1):sg13g2_stdcell_%=%)
kit_libs    = $(PLATFORM_DIR)/lib/$(STDCELL_$(1)).lib \
              $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(SRAM_$(1)).lib)

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels of each grade are rebuilt to GDS, the partition first because
# the top is built on its views, the release 1.1 top by its ECO and the
# release 1.3 top by its metal change on the four-lane top, then the two
# levels of the deep-history derivative and the two of the low-power
# revision. The ten sign-off runs and every own check then run one after
# the other, each to its end, the strict antenna checks of the six tops
# last, and the summary lists them all with the main figures of the own
# checks.
SIGNOFF_SUMMARY := $(OWN_DIR)/summary.txt

signoff:
	@$(MAKE) --no-print-directory signoff-build
	@mkdir -p $(OWN_DIR) && : > $(SIGNOFF_SUMMARY)
	@step() { \
	  label=$$1; shift; \
	  if $(MAKE) --no-print-directory FLOW_THREADS=$(SIGNOFF_THREADS) "$$@"; then verdict=PASS; else verdict=FAIL; fi; \
	  printf '%-34s %s\n' "$$label" $$verdict >> $(SIGNOFF_SUMMARY); \
	}; \
	step "sign-off $(BLOCK)"          signoff-level SIGNOFF_LEVEL=$(BLOCK); \
	step "sign-off $(TOP)"            signoff-level SIGNOFF_LEVEL=$(TOP); \
	step "flat timing and clock tree" flat-timing; \
	step "worst hold endpoints"       hold-paths; \
	step "utilization $(BLOCK)"       utilization LEVEL=$(BLOCK); \
	step "utilization $(TOP)"         utilization LEVEL=$(TOP); \
	step "IR drop of both levels"     ir-sum; \
	step "rule report $(BLOCK)"       check-rules LEVEL=$(BLOCK) RULES_STAGE=8_final; \
	step "rule report $(TOP)"         check-rules LEVEL=$(TOP) RULES_STAGE=8_final; \
	step "floorplan $(BLOCK)"         check-floorplan LEVEL=$(BLOCK); \
	step "floorplan $(TOP)"           check-floorplan LEVEL=$(TOP); \
	step "scan shift $(BLOCK)"        scan-sim LEVEL=$(BLOCK) \
	  SCAN_NETLISTS="$(BLOCK_BUILD)/final.v"; \
	step "scan shift $(TOP)"          scan-sim LEVEL=$(TOP) \
	  SCAN_NETLISTS="$(BUILD)/$(TOP)/final.v $(BLOCK_BUILD)/final.v"; \
	step "four-state reset check"     xcheck; \
	step "sign-off $(ECO_LEVEL)"      signoff-level SIGNOFF_LEVEL=$(ECO_LEVEL); \
	step "flat timing, ECO"           flat-timing $(ECO_OWN); \
	step "worst hold endpoints, ECO"  hold-paths $(ECO_OWN); \
	step "utilization, ECO"           utilization LEVEL=$(TOP) $(ECO_OWN); \
	step "IR drop, ECO"               ir-sum $(ECO_OWN); \
	step "rule report, ECO"           check-rules $(ECO_CHECKS) RULES_STAGE=8_final; \
	step "floorplan, ECO"             check-floorplan $(ECO_CHECKS) FLOORPLAN_STAGE=8_final; \
	step "scan shift, ECO"            scan-sim LEVEL=$(TOP) SCAN_DIR=$(BUILD)/scan/$(ECO_LEVEL) \
	  SCAN_NETLISTS="$(ECO_BUILD)/final.v $(BLOCK_BUILD)/final.v"; \
	step "four-state reset check, ECO" xcheck XCHECK_DIR=$(BUILD)/xcheck/$(ECO) XCHECK_RTL="$(ECO_RTL)"; \
	step "sign-off $(BLOCK)_lanes4"   signoff-level SIGNOFF_LEVEL=$(BLOCK)_lanes4; \
	step "sign-off $(TOP)_lanes4"     signoff-level SIGNOFF_LEVEL=$(TOP)_lanes4; \
	step "flat timing, lanes4"        flat-timing $(LANES4_OWN); \
	step "worst hold endpoints, lanes4" hold-paths $(LANES4_OWN); \
	step "utilization $(BLOCK), lanes4" utilization LEVEL=$(BLOCK) $(LANES4_OWN); \
	step "utilization $(TOP), lanes4" utilization LEVEL=$(TOP) $(LANES4_OWN); \
	step "IR drop, lanes4"            ir-sum $(LANES4_OWN); \
	step "rule report $(BLOCK), lanes4" check-rules LEVEL=$(BLOCK) GRADE=lanes4 RULES_STAGE=8_final; \
	step "rule report $(TOP), lanes4" check-rules LEVEL=$(TOP) GRADE=lanes4 RULES_STAGE=8_final; \
	step "floorplan $(BLOCK), lanes4" check-floorplan LEVEL=$(BLOCK) GRADE=lanes4; \
	step "floorplan $(TOP), lanes4"   check-floorplan LEVEL=$(TOP) GRADE=lanes4; \
	step "scan shift $(BLOCK), lanes4" scan-sim LEVEL=$(BLOCK) GRADE=lanes4 \
	  SCAN_NETLISTS="$(BUILD)/$(BLOCK)_lanes4/final.v"; \
	step "scan shift $(TOP), lanes4"  scan-sim LEVEL=$(TOP) GRADE=lanes4 \
	  SCAN_NETLISTS="$(BUILD)/$(TOP)_lanes4/final.v $(BUILD)/$(BLOCK)_lanes4/final.v"; \
	step "four-state reset check, lanes4" xcheck XCHECK_DIR=$(BUILD)/xcheck/lanes4 \
	  XCHECK_RTL="$(GRADE_LANES4_RTL)" XCHECK_DEFINES=RBF_LANES=4; \
	step "sign-off $(SPARE_ECO_LEVEL)" signoff-level SIGNOFF_LEVEL=$(SPARE_ECO_LEVEL); \
	step "flat timing, 1.3"           flat-timing $(SPARE_ECO_OWN); \
	step "worst hold endpoints, 1.3"  hold-paths $(SPARE_ECO_OWN); \
	step "utilization, 1.3"           utilization LEVEL=$(TOP) $(SPARE_ECO_OWN); \
	step "IR drop, 1.3"               ir-sum $(SPARE_ECO_OWN); \
	step "rule report, 1.3"           check-rules $(SPARE_ECO_CHECKS) RULES_STAGE=8_final; \
	step "floorplan, 1.3"             check-floorplan $(SPARE_ECO_CHECKS) FLOORPLAN_STAGE=8_final; \
	step "scan shift, 1.3"            scan-sim LEVEL=$(TOP) GRADE=lanes4 SCAN_DIR=$(BUILD)/scan/$(SPARE_ECO_LEVEL) \
	  SCAN_NETLISTS="$(SPARE_ECO_BUILD)/final.v $(BUILD)/$(BLOCK)_lanes4/final.v"; \
	step "four-state reset check, 1.3" floor-status-xcheck; \
	step "GAIN_FLOOR after scan and resets" floor-reset-sim; \
	step "proofs of the 1.0 survivors, 1.1 and lanes4" proofs-patched; \
	step "sign-off $(BLOCK)_deep"     signoff-level SIGNOFF_LEVEL=$(BLOCK)_deep; \
	step "sign-off $(TOP)_deep"       signoff-level SIGNOFF_LEVEL=$(TOP)_deep; \
	step "flat timing, deep"          flat-timing $(DEEP_OWN); \
	step "worst hold endpoints, deep" hold-paths $(DEEP_OWN); \
	step "utilization $(BLOCK), deep" utilization LEVEL=$(BLOCK) $(DEEP_OWN); \
	step "utilization $(TOP), deep"   utilization LEVEL=$(TOP) $(DEEP_OWN); \
	step "IR drop, deep"              ir-sum $(DEEP_OWN); \
	step "rule report $(BLOCK), deep" check-rules LEVEL=$(BLOCK) GRADE=deep RULES_STAGE=8_final; \
	step "rule report $(TOP), deep"   check-rules LEVEL=$(TOP) GRADE=deep RULES_STAGE=8_final; \
	step "floorplan $(BLOCK), deep"   check-floorplan LEVEL=$(BLOCK) GRADE=deep; \
	step "floorplan $(TOP), deep"     check-floorplan LEVEL=$(TOP) GRADE=deep; \
	step "scan shift $(BLOCK), deep"  scan-sim LEVEL=$(BLOCK) GRADE=deep \
	  SCAN_NETLISTS="$(BUILD)/$(BLOCK)_deep/final.v"; \
	step "scan shift $(TOP), deep"    scan-sim LEVEL=$(TOP) GRADE=deep \
	  SCAN_NETLISTS="$(BUILD)/$(TOP)_deep/final.v $(BUILD)/$(BLOCK)_deep/final.v"; \
	step "four-state reset check, deep" xcheck XCHECK_DIR=$(BUILD)/xcheck/deep \
	  XCHECK_RTL="$(GRADE_DEEP_RTL)" XCHECK_DEFINES=RBF_LANES=4; \
	step "sign-off $(BLOCK)_low_power" signoff-level SIGNOFF_LEVEL=$(BLOCK)_low_power; \
	step "sign-off $(TOP)_low_power"  signoff-level SIGNOFF_LEVEL=$(TOP)_low_power; \
	step "flat timing, low_power"     flat-timing $(LOW_POWER_OWN); \
	step "worst hold endpoints, low_power" hold-paths $(LOW_POWER_OWN); \
	step "utilization $(BLOCK), low_power" utilization LEVEL=$(BLOCK) $(LOW_POWER_OWN); \
	step "utilization $(TOP), low_power" utilization LEVEL=$(TOP) $(LOW_POWER_OWN); \
	step "IR drop, low_power"         ir-sum $(LOW_POWER_OWN); \
	step "rule report $(BLOCK), low_power" check-rules LEVEL=$(BLOCK) GRADE=low_power RULES_STAGE=8_final; \
	step "rule report $(TOP), low_power" check-rules LEVEL=$(TOP) GRADE=low_power RULES_STAGE=8_final; \
	step "floorplan $(BLOCK), low_power" check-floorplan LEVEL=$(BLOCK) GRADE=low_power; \
	step "floorplan $(TOP), low_power" check-floorplan LEVEL=$(TOP) GRADE=low_power; \
	step "scan shift $(BLOCK), low_power" scan-sim LEVEL=$(BLOCK) GRADE=low_power \
	  SCAN_NETLISTS="$(BUILD)/$(BLOCK)_low_power/final.v"; \
	step "scan shift $(TOP), low_power" scan-sim LEVEL=$(TOP) GRADE=low_power \
	  SCAN_NETLISTS="$(BUILD)/$(TOP)_low_power/final.v $(BUILD)/$(BLOCK)_low_power/final.v"; \
	step "four-state reset check, low_power" xcheck XCHECK_DIR=$(BUILD)/xcheck/low_power \
	  XCHECK_RTL="$(GRADE_LOW_POWER_RTL)" XCHECK_DEFINES=RBF_LANES=4; \
	step "proofs, low_power"          low-power-proofs; \
	step "strict antenna check, every top" antenna-strict-all
	@$(MAKE) --no-print-directory own-figures > /dev/null
	@$(MAKE) --no-print-directory own-figures $(ECO_OWN) > /dev/null
	@$(MAKE) --no-print-directory own-figures $(LANES4_OWN) > /dev/null
	@$(MAKE) --no-print-directory own-figures $(SPARE_ECO_OWN) > /dev/null
	@$(MAKE) --no-print-directory own-figures $(DEEP_OWN) > /dev/null
	@$(MAKE) --no-print-directory own-figures $(LOW_POWER_OWN) > /dev/null
	@echo "Sign-off summary"
	@cat $(SIGNOFF_SUMMARY) $(OWN_FIGURES) $(ECO_OWN_FIGURES) $(LANES4_OWN_FIGURES) $(SPARE_ECO_OWN_FIGURES) \
	  $(DEEP_OWN_FIGURES) $(LOW_POWER_OWN_FIGURES) $(ANTENNA_SUMMARY)
	@! grep -q 'FAIL$$' $(SIGNOFF_SUMMARY)

signoff-build:
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) FLOW_THREADS=$(SIGNOFF_THREADS) gds views abstract
	$(MAKE) --no-print-directory LEVEL=$(TOP) FLOW_THREADS=$(SIGNOFF_THREADS) gds views
	$(MAKE) --no-print-directory FLOW_THREADS=$(SIGNOFF_THREADS) eco-views
	$(MAKE) --no-print-directory lanes4-vectors
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) GRADE=lanes4 FLOW_THREADS=$(SIGNOFF_THREADS) gds views abstract
	$(MAKE) --no-print-directory LEVEL=$(TOP) GRADE=lanes4 FLOW_THREADS=$(SIGNOFF_THREADS) gds views
	$(MAKE) --no-print-directory floor-status-vectors
	$(MAKE) --no-print-directory FLOW_THREADS=$(SIGNOFF_THREADS) spare-eco-synth spare-eco-views
	$(MAKE) --no-print-directory deep-vectors
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) GRADE=deep FLOW_THREADS=$(SIGNOFF_THREADS) gds views abstract
	$(MAKE) --no-print-directory LEVEL=$(TOP) GRADE=deep FLOW_THREADS=$(SIGNOFF_THREADS) gds views
	$(MAKE) --no-print-directory low-power-vectors
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) GRADE=low_power FLOW_THREADS=$(SIGNOFF_THREADS) gds views abstract
	$(MAKE) --no-print-directory LEVEL=$(TOP) GRADE=low_power FLOW_THREADS=$(SIGNOFF_THREADS) gds views

# The four-lane grade's own checks read its two sign-off runs
LANES4_OWN_FIGURES := $(OWN_DIR)/figures_lanes4.txt
LANES4_OWN      := GRADE=lanes4 FLAT_TOP=$(SIGNOFF_OUT)/$(TOP)_lanes4 FLAT_PARTITION=$(SIGNOFF_OUT)/$(BLOCK)_lanes4 \
                   FLAT_DIR=$(OWN_DIR)/flat_lanes4 HOLD_REPORT=$(OWN_DIR)/hold_paths_lanes4.txt \
                   UTIL_DIR=$(OWN_DIR)/utilization_lanes4 IR_REPORT=$(OWN_DIR)/ir_sum_lanes4.txt \
                   OWN_FIGURES=$(LANES4_OWN_FIGURES)

# The deep-history derivative's own checks read its two sign-off runs
DEEP_OWN_FIGURES := $(OWN_DIR)/figures_deep.txt
DEEP_OWN        := GRADE=deep FLAT_TOP=$(SIGNOFF_OUT)/$(TOP)_deep FLAT_PARTITION=$(SIGNOFF_OUT)/$(BLOCK)_deep \
                   FLAT_DIR=$(OWN_DIR)/flat_deep HOLD_REPORT=$(OWN_DIR)/hold_paths_deep.txt \
                   UTIL_DIR=$(OWN_DIR)/utilization_deep IR_REPORT=$(OWN_DIR)/ir_sum_deep.txt \
                   OWN_FIGURES=$(DEEP_OWN_FIGURES)

# The low-power revision's own checks read its two sign-off runs
LOW_POWER_OWN_FIGURES := $(OWN_DIR)/figures_low_power.txt
LOW_POWER_OWN   := GRADE=low_power FLAT_TOP=$(SIGNOFF_OUT)/$(TOP)_low_power \
                   FLAT_PARTITION=$(SIGNOFF_OUT)/$(BLOCK)_low_power \
                   FLAT_DIR=$(OWN_DIR)/flat_low_power HOLD_REPORT=$(OWN_DIR)/hold_paths_low_power.txt \
                   UTIL_DIR=$(OWN_DIR)/utilization_low_power IR_REPORT=$(OWN_DIR)/ir_sum_low_power.txt \
                   OWN_FIGURES=$(LOW_POWER_OWN_FIGURES)

# The 1.3 change's own checks read its sign-off run and the four-lane
# partition's. Its names come from mk/spare_eco.mk, read after this file,
# so these expand late.
SPARE_ECO_OWN_FIGURES =  $(OWN_DIR)/figures_$(SPARE_ECO).txt
SPARE_ECO_OWN   =  GRADE=lanes4 FLAT_TOP=$(SIGNOFF_OUT)/$(SPARE_ECO_LEVEL) FLAT_PARTITION=$(SIGNOFF_OUT)/$(BLOCK)_lanes4 \
                   FLAT_DIR=$(OWN_DIR)/flat_$(SPARE_ECO) HOLD_REPORT=$(OWN_DIR)/hold_paths_$(SPARE_ECO).txt \
                   UTIL_DIR=$(OWN_DIR)/utilization_$(SPARE_ECO) UTIL_LEVELS=$(TOP) \
                   IR_REPORT=$(OWN_DIR)/ir_sum_$(SPARE_ECO).txt OWN_FIGURES=$(SPARE_ECO_OWN_FIGURES)
SPARE_ECO_CHECKS =  LEVEL=$(TOP) GRADE=lanes4 FLOW_BUILD=$(SPARE_ECO_BUILD) \
                   CHECK_DIR=$(BUILD)/checks/$(SPARE_ECO_LEVEL) -o $(SPARE_ECO_BUILD)/8_final.odb

# The ECO top's own checks read its sign-off run and write beside the 1.0
# top's reports
ECO_LEVEL       := $(ECO_TOP)_$(ECO)
ECO_OWN_FIGURES := $(OWN_DIR)/figures_$(ECO).txt
ECO_OWN         := FLAT_TOP=$(SIGNOFF_OUT)/$(ECO_LEVEL) FLAT_DIR=$(OWN_DIR)/flat_$(ECO) \
                   HOLD_REPORT=$(OWN_DIR)/hold_paths_$(ECO).txt UTIL_DIR=$(OWN_DIR)/utilization_$(ECO) \
                   UTIL_LEVELS=$(TOP) IR_REPORT=$(OWN_DIR)/ir_sum_$(ECO).txt OWN_FIGURES=$(ECO_OWN_FIGURES)
ECO_CHECKS      := LEVEL=$(TOP) FLOW_BUILD=$(ECO_BUILD) CHECK_DIR=$(BUILD)/checks/$(ECO_LEVEL) \
                   -o $(ECO_BUILD)/7_eco.odb

# One level at a time. A whole run takes most of the machine's memory, so
# two never run at once. SIGNOFF_ARGS=--record renews the run record.
signoff-level:
	@test -n "$(SIGNOFF_LEVEL)" || { echo "signoff-level: SIGNOFF_LEVEL not set"; exit 1; }
	$(SIGNOFF) run signoff/$(SIGNOFF_LEVEL).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(SIGNOFF_LEVEL) $(SIGNOFF_ARGS)

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------
# Each level's final netlist and SPEF come from its own sign-off run, so
# that names and parasitics agree. One session for each mode and corner.
# The clock tree is measured in the functional sessions, at every corner.
# Every own check reads the sign-off run folders named by FLAT_TOP and
# FLAT_PARTITION.
FLAT_RUNS      := func:slow func:typ func:fast shift:slow shift:fast
FLAT_DIR       := $(OWN_DIR)/flat
FLAT_TOP       ?= $(SIGNOFF_OUT)/$(TOP)
FLAT_PARTITION ?= $(SIGNOFF_OUT)/$(BLOCK)
SIGNOFF_RUN_$(TOP)   = $(FLAT_TOP)
SIGNOFF_RUN_$(BLOCK) = $(FLAT_PARTITION)
FLAT_TOP_NETLIST       ?= $(FLAT_TOP)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION)/layout/final.v

define flat_session
	@$(call layout,flow/check/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log,\
	  FLAT_MODE=$(1) FLAT_CORNER=$(call corner_name,$(2)) \
	  FLAT_SDC=constraints/$(TOP)_$(1).sdc FLAT_LIBS="$(call kit_libs,$(2))" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$(call corner_name,$(2)).spef \
	  FLAT_PARTITION_SPEF=$(FLAT_PARTITION)/parasitics/$(call corner_name,$(2)).spef \
	  FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).txt) \
	  || { echo "$(1) $(2)" >> $(FLAT_DIR)/failed; \
	       grep -E 'FAIL|flat_timing:' $(FLAT_DIR)/$(1)_$(2).log | sed 's/^/    /'; }

endef

flat-timing: FLOW_THREADS := $(SIGNOFF_THREADS)
flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@echo "flat timing: $(FLAT_RUNS)"
	$(foreach run,$(FLAT_RUNS),$(call flat_session,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))))
	@grep -H '^FLAT TIMING' $(FLAT_DIR)/*.txt /dev/null | sed 's|^$(FLAT_DIR)/|    |'
	@if [ -f $(FLAT_DIR)/failed ]; then \
	  echo "flat timing failed in: $$(tr '\n' ' ' < $(FLAT_DIR)/failed)"; exit 1; fi
	@echo "flat timing: every session passed"

# ----------------------------------------------------------------------------
# Worst hold endpoints
# ----------------------------------------------------------------------------
# Each level's endpoints from its sign-off run, and the flat block's from
# the flat sessions above, in both modes at the slow and fast corners
HOLD_CORNERS   ?= slow fast
HOLD_MODES     ?= func shift
HOLD_PARTITION ?= $(FLAT_PARTITION)/timing
HOLD_TOP       ?= $(FLAT_TOP)/timing
HOLD_FLAT      ?= $(FLAT_DIR)
HOLD_REPORT    ?= $(OWN_DIR)/hold_paths.txt

hold-paths:
	@mkdir -p $(dir $(HOLD_REPORT))
	@python3 flow/check/hold_paths.py --flat $(HOLD_FLAT) --report $(HOLD_REPORT) \
	  --level $(BLOCK)=$(HOLD_PARTITION) --level $(TOP)=$(HOLD_TOP) \
	  $(foreach corner,$(HOLD_CORNERS),--corner $(corner)=$(call corner_name,$(corner))) \
	  $(addprefix --mode ,$(HOLD_MODES)) > $(HOLD_REPORT).log \
	  || { head -n 20 $(HOLD_REPORT).log; exit 1; }
	@sed -n '3,/^$$/{/./p}' $(HOLD_REPORT) | sed 's/^/    /'
	@tail -n 1 $(HOLD_REPORT)

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The DEF that the level's sign-off run exported, which it judged
UTIL_DB    ?= $(SIGNOFF_RUN_$(LEVEL))/layout/final.def
UTIL_LEFS  ?= $(LEF_FILES)
UTIL_DIR   ?= $(OWN_DIR)/utilization

utilization: FLOW_THREADS := $(SIGNOFF_THREADS)
utilization:
	@mkdir -p $(UTIL_DIR)
	@$(call layout,flow/check/utilization.tcl,$(UTIL_DIR)/$(LEVEL).log,\
	  UTIL_DB=$(UTIL_DB) UTIL_LEFS="$(UTIL_LEFS)" UTIL_REPORT=$(UTIL_DIR)/$(LEVEL).txt) \
	  || { tail -n 5 $(UTIL_DIR)/$(LEVEL).log; exit 1; }
	@grep -E 'starting target|final utilization' $(UTIL_DIR)/$(LEVEL).txt \
	  | sed 's/^/    $(LEVEL): /'

# ----------------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------------
# Specification, section 15: the partition's and the top's drops add.
IR_PARTITION ?= $(FLAT_PARTITION)/report.json
IR_TOP       ?= $(FLAT_TOP)/report.json
IR_LIMIT     := 3.0
IR_REPORT    ?= $(OWN_DIR)/ir_sum.txt

ir-sum:
	@mkdir -p $(dir $(IR_REPORT))
	@python3 flow/check/ir_sum.py --partition $(IR_PARTITION) --top $(IR_TOP) \
	  --limit $(IR_LIMIT) --report $(IR_REPORT)

# ----------------------------------------------------------------------------
# Own checks alone
# ----------------------------------------------------------------------------
# The checks above, on whatever the last sign-off runs left
own-checks:
	@failed=; \
	for target in flat-timing hold-paths ir-sum; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for level in $(BLOCK) $(TOP); do \
	  $(MAKE) --no-print-directory utilization LEVEL=$$level || failed="$$failed utilization:$$level"; \
	done; \
	$(MAKE) --no-print-directory own-figures; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# The main figures of the reports above. A report that is missing shows as
# such here, and its own check has failed already.
OWN_FIGURES ?= $(OWN_DIR)/figures.txt
UTIL_LEVELS ?= $(BLOCK) $(TOP)

own-figures:
	@mkdir -p $(OWN_DIR)
	@{ echo; echo "Flat clock tree, functional mode"; \
	  for report in $(FLAT_DIR)/func_slow.txt $(FLAT_DIR)/func_typ.txt $(FLAT_DIR)/func_fast.txt; do \
	    awk -v session=$$(basename $$report .txt) \
	      '/^clock insertion delay/ {insertion = $$4 " ns"} /^clock skew/ {skew = $$3 " ns"} \
	       /^FLAT TIMING/ {verdict = $$3} \
	       END {printf "    %-11s insertion %-9s skew %-9s %s\n", session, insertion, skew, verdict}' $$report; \
	  done; \
	  echo "Worst hold endpoints"; sed -n '3,/^$$/{/./p}' $(HOLD_REPORT) | sed 's/^/    /'; \
	  echo "Static IR drop"; sed -n '3,/^IR SUM/p' $(IR_REPORT) | sed 's/^/    /'; \
	  echo "Utilization"; \
	  for level in $(UTIL_LEVELS); do \
	    grep -H 'final utilization' $(UTIL_DIR)/$$level.txt | sed 's|^.*/||; s/\.txt:/: /; s/^/    /'; \
	  done; } > $(OWN_FIGURES) 2>&1
	@cat $(OWN_FIGURES)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each check must pass on the sign-off runs' own files, and must then fail
# on a faulted input and on a missing one: the partition's first band tap
# as a delay cell, the top's worst rail 3 points higher, a DEF cut short,
# and the partition's hold endpoints 0.2 ns worse at the fast corner in
# functional mode.
SELFTEST_DIR   := $(OWN_DIR)/selftest
SELFTEST_TAP   := sg13g2_buf_16 band_tap0
SELFTEST_DELAY := sg13g2_dlygate4sd3_1 band_tap0
SELFTEST_HOLD  := func/$(call corner_name,fast)
SELFTEST_FLAT  := $(foreach mode,$(HOLD_MODES),$(addprefix $(mode):,$(HOLD_CORNERS)))

# $(call must_pass,what,make arguments)
define must_pass
	@$(MAKE) --no-print-directory $(2) > $(SELFTEST_DIR)/last.log 2>&1 \
	  || { cat $(SELFTEST_DIR)/last.log; echo "self-test: failed $(1)"; exit 1; }
	@echo "  $(1): passed"

endef

# $(call must_fail,what,make arguments)
define must_fail
	@if $(MAKE) --no-print-directory $(2) > $(SELFTEST_DIR)/last.log 2>&1; then \
	  cat $(SELFTEST_DIR)/last.log; echo "self-test: passed $(1)"; exit 1; fi
	@echo "  $(1): failed as it must"

endef

own-checks-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)

	$(call must_pass,flat timing of the sign-off runs,flat-timing FLAT_RUNS="$(SELFTEST_FLAT)" \
	  FLAT_DIR=$(SELFTEST_DIR)/flat_good)
	@sed 's/$(SELFTEST_TAP) /$(SELFTEST_DELAY) /' $(FLAT_PARTITION_NETLIST) > $(SELFTEST_DIR)/partition.v
	@if cmp -s $(FLAT_PARTITION_NETLIST) $(SELFTEST_DIR)/partition.v; then \
	  echo "self-test: no '$(SELFTEST_TAP)' in $(FLAT_PARTITION_NETLIST)"; exit 1; fi
	$(call must_fail,flat timing with a delayed clock tap,flat-timing FLAT_RUNS=func:slow \
	  FLAT_DIR=$(SELFTEST_DIR)/flat FLAT_PARTITION_NETLIST=$(SELFTEST_DIR)/partition.v)
	$(call must_fail,flat timing without the top's parasitics,flat-timing FLAT_RUNS=func:slow \
	  FLAT_DIR=$(SELFTEST_DIR)/flat_missing FLAT_TOP=$(SELFTEST_DIR)/no_run)

	@python3 -c 'import json, re, sys; \
	  report = json.load(open(sys.argv[1])); \
	  items = report["checks"]["ir"]["items"]; \
	  item = next(item for item in items if item["name"].startswith("drop/")); \
	  item["text"] = re.sub(r"^[-+0-9.eE]+", lambda m: "%.4g" % (float(m.group()) + 3), item["text"]); \
	  json.dump(report, open(sys.argv[2], "w"))' $(IR_TOP) $(SELFTEST_DIR)/top_report.json
	$(call must_pass,IR sum of the sign-off runs,ir-sum IR_REPORT=$(SELFTEST_DIR)/ir_sum_good.txt)
	$(call must_fail,IR sum with a rail 3 points higher,ir-sum \
	  IR_TOP=$(SELFTEST_DIR)/top_report.json IR_REPORT=$(SELFTEST_DIR)/ir_sum.txt)
	$(call must_fail,IR sum without the top's report,ir-sum \
	  IR_TOP=$(SELFTEST_DIR)/no_run/report.json IR_REPORT=$(SELFTEST_DIR)/ir_sum.txt)

	$(call must_pass,utilization of the partition's sign-off run,utilization LEVEL=$(BLOCK) \
	  UTIL_DIR=$(SELFTEST_DIR)/utilization_good)
	@head -n 200 $(SIGNOFF_RUN_$(BLOCK))/layout/final.def > $(SELFTEST_DIR)/short.def
	$(call must_fail,utilization of a DEF cut short,utilization LEVEL=$(BLOCK) \
	  UTIL_DB=$(SELFTEST_DIR)/short.def UTIL_DIR=$(SELFTEST_DIR)/utilization)
	$(call must_fail,utilization without a database,utilization LEVEL=$(BLOCK) \
	  UTIL_DB=$(SELFTEST_DIR)/missing.def UTIL_DIR=$(SELFTEST_DIR)/utilization)

	@for mode in $(HOLD_MODES); do for corner in $(foreach corner,$(HOLD_CORNERS),$(call corner_name,$(corner))); do \
	  mkdir -p $(SELFTEST_DIR)/timing/$$mode/$$corner; \
	  ln -s $(abspath $(HOLD_PARTITION))/$$mode/$$corner/sta.tsv $(SELFTEST_DIR)/timing/$$mode/$$corner/sta.tsv; \
	done; done
	@rm $(SELFTEST_DIR)/timing/$(SELFTEST_HOLD)/sta.tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" {$$5 = sprintf("%.6f", $$5 - 0.2)} \
	  $$1 == "worst" && $$2 == "min" {$$3 = sprintf("%.6f", $$3 - 0.2)} {print}' \
	  $(HOLD_PARTITION)/$(SELFTEST_HOLD)/sta.tsv > $(SELFTEST_DIR)/timing/$(SELFTEST_HOLD)/sta.tsv
	$(call must_pass,hold report of the sign-off runs,hold-paths \
	  HOLD_FLAT=$(SELFTEST_DIR)/flat_good HOLD_REPORT=$(SELFTEST_DIR)/hold_paths_good.txt)
	$(call must_fail,hold report with the partition 0.2 ns worse,hold-paths \
	  HOLD_FLAT=$(SELFTEST_DIR)/flat_good HOLD_PARTITION=$(SELFTEST_DIR)/timing \
	  HOLD_REPORT=$(SELFTEST_DIR)/hold_paths.txt)
	$(call must_fail,hold report without the flat sessions,hold-paths \
	  HOLD_FLAT=$(SELFTEST_DIR)/no_run HOLD_REPORT=$(SELFTEST_DIR)/hold_paths.txt)
	@echo "self-test: every check passed on the sign-off runs and failed on each fault"
