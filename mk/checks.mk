# ============================================================================
# mk/checks.mk    Product rule report and floorplan check
# ============================================================================

CHECK_DIR      = $(BUILD)/checks/$(LEVEL)$(GRADE_SUFFIX)
RULES_STAGE   ?= 5_place
RULES_DB       = $(FLOW_BUILD)/$(RULES_STAGE).odb
RULES_ABSTRACT = $(if $(filter $(BLOCK),$(LEVEL)),$(wildcard $(FLOW_BUILD)/$(BLOCK).lef))
SELFTEST_DB    = $(FLOW_BUILD)/5_place.odb
FLOORPLAN_STAGE ?= 5_place

RULE_SCRIPTS  := flow/check/rule_report.tcl flow/check/floorplan_check.tcl \
                 tests/cases/rule_faults.tcl

.PHONY: check-rules check-floorplan check-selftest ci-checks

check-rules:     $(CHECK_DIR)/rules_$(RULES_STAGE).txt
check-floorplan: $(CHECK_DIR)/floorplan.txt
check-selftest:  $(CHECK_DIR)/selftest/pass

# The floorplan and scan targets on the placed partition, the rule report
# on the same database, and each check seen to fail on a faulted copy.
ci-checks:
	$(MAKE) --no-print-directory LEVEL=$(BLOCK) check-floorplan check-rules check-selftest

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
$(CHECK_DIR)/rules_$(RULES_STAGE).txt: $(RULES_DB) $(RULES_ABSTRACT) flow/check/rule_report.tcl
	@mkdir -p $(@D)
	@echo "$(LEVEL): rule report on $(RULES_STAGE)"
	@$(call layout,flow/check/rule_report.tcl,$(@D)/rules_$(RULES_STAGE).log,\
	  RULE_DB=$(RULES_DB) RULE_LIBS="$(LIB_FILES)" RULE_ABSTRACT=$(RULES_ABSTRACT) RULE_REPORT=$@.next) \
	  || { tail -n 40 $(@D)/rules_$(RULES_STAGE).log; exit 1; }
	@mv $@.next $@
	@sed -n '3,6p' $@

FLOORPLAN_INPUTS := flow/check/floorplan_check.tcl flow/common/floorplan_procs.tcl \
                    $(sort $(call level_file,settings.tcl) $(firstword $(wildcard flow/$(BLOCK)$(GRADE_SUFFIX)/settings.tcl flow/$(BLOCK)/settings.tcl)))

$(CHECK_DIR)/floorplan.txt: $(FLOW_BUILD)/$(FLOORPLAN_STAGE).odb $(FLOORPLAN_INPUTS)
	@mkdir -p $(@D)
	@echo "$(LEVEL): floorplan check"
	@$(call layout,flow/check/floorplan_check.tcl,$(@D)/floorplan.log,\
	  CHECK_DB=$(FLOW_BUILD)/$(FLOORPLAN_STAGE).odb CHECK_REPORT=$@.next \
	  CHECK_UTILIZATION=$(if $(filter 5_place,$(FLOORPLAN_STAGE)),1,0)) \
	  || { tail -n 40 $(@D)/floorplan.log; exit 1; }
	@mv $@.next $@

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each fault goes into a copy of the placed database, and the check must
# then exit non-zero with its own count above the clean database's.
SELFTEST_RULES := strap:Block+shapes padding:Unpadded clock:Clock+wires

$(CHECK_DIR)/selftest/pass: $(SELFTEST_DB) $(RULE_SCRIPTS) $(FLOORPLAN_INPUTS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "$(LEVEL): check self-test"
	@$(call layout,flow/check/rule_report.tcl,$(@D)/clean_rules.log,\
	  RULE_DB=$(SELFTEST_DB) RULE_LIBS="$(LIB_FILES)") || true
	@$(call layout,flow/check/floorplan_check.tcl,$(@D)/clean_floorplan.log,\
	  CHECK_DB=$(SELFTEST_DB)) || true
	@count() { awk -v rule="$$2" 'index($$0, rule) == 1 { print $$NF }' $$1; }; \
	for entry in $(SELFTEST_RULES); do \
	  fault=$${entry%%:*}; rule=$$(echo $${entry#*:} | tr + ' '); \
	  $(call layout,tests/cases/rule_faults.tcl,$(@D)/$$fault.fault.log,\
	    FAULT=$$fault FAULT_IN=$(SELFTEST_DB) FAULT_OUT=$(@D)/$$fault.odb) \
	    || { tail -n 20 $(@D)/$$fault.fault.log; exit 1; }; \
	  if $(call layout,flow/check/rule_report.tcl,$(@D)/$$fault.log,\
	       RULE_DB=$(@D)/$$fault.odb RULE_LIBS="$(LIB_FILES)"); then \
	    echo "self-test: the rule report passed the $$fault fault"; exit 1; fi; \
	  clean=$$(count $(@D)/clean_rules.log "$$rule"); faulted=$$(count $(@D)/$$fault.log "$$rule"); \
	  if [ -z "$$faulted" ] || [ "$$faulted" -le "$${clean:-0}" ]; then \
	    echo "self-test: $$fault fault not counted ($$rule: $$clean, then $$faulted)"; exit 1; fi; \
	  echo "  $$fault: $$rule $$clean -> $$faulted, rule report failed as it must"; \
	done
	@$(call layout,tests/cases/rule_faults.tcl,$(@D)/orientation.fault.log,\
	  FAULT=orientation FAULT_IN=$(SELFTEST_DB) FAULT_OUT=$(@D)/orientation.odb) \
	  || { tail -n 20 $(@D)/orientation.fault.log; exit 1; }
	@grep -q '^macro orientation [^ ]* .*PASS$$' $(@D)/clean_floorplan.log \
	  || { echo "self-test: the clean database already misses the orientation target"; exit 1; }
	@if $(call layout,flow/check/floorplan_check.tcl,$(@D)/orientation.log,\
	     CHECK_DB=$(@D)/orientation.odb); then \
	  echo "self-test: the floorplan check passed the orientation fault"; exit 1; fi
	@grep -q '^macro orientation [^ ]* .*MISS$$' $(@D)/orientation.log \
	  || { echo "self-test: orientation fault not reported"; exit 1; }
	@echo "  orientation: macro orientation MISS, floorplan check failed as it must"
	@touch $@
