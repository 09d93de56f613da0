# ============================================================================
# mk/floor_reset.mk    GAIN_FLOOR after scan shift and resets
# ============================================================================

FLOOR_GRADES  ?= gain_floor lanes4
FLOOR_GRADE   ?= gain_floor
FLOOR_DIR     ?= $(BUILD)/floor_reset/$(FLOOR_GRADE)
FLOOR_BENCH   := tests/scan/floor_reset_tb.sv

# The 1.1 top is the ECO's routed netlist over the 1.0 partition's. The
# four-lane top is the routed netlist over its own partition's.
FLOOR_NETLISTS_gain_floor = $(ECO_BUILD)/final.v $(BUILD)/$(BLOCK)/final.v
FLOOR_NETLISTS_lanes4     = $(BUILD)/$(ECO_TOP)_lanes4/final.v $(BUILD)/$(BLOCK)_lanes4/final.v
FLOOR_NETLISTS ?= $(FLOOR_NETLISTS_$(FLOOR_GRADE))
FLOOR_LANES_gain_floor := 2
FLOOR_LANES_lanes4     := 4

# The testbench places its pattern bits by the chain positions of these
# flops of the top.
FLOOR_FLOPS   := --find 'Floor=^u_regfile/cfg_gain_floor\[(\d+)\]' \
                 --find 'CfgSync=^u_cfg_reset/stage(\d)_n'

.PHONY: floor-reset-sim floor-reset-one floor-reset-selftest

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The netlists are read as they stand and copied first, as for the scan
# shift, so that no layout stage starts from here.
floor-reset-sim:
	@failed=0; \
	for grade in $(FLOOR_GRADES); do \
	  $(MAKE) --no-print-directory floor-reset-one FLOOR_GRADE=$$grade || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "floor: $$failed of $(words $(FLOOR_GRADES)) grades failed"; exit 1; }

floor-reset-one:
	@test -n "$(FLOOR_LANES_$(FLOOR_GRADE))" || { echo "floor: no grade $(FLOOR_GRADE)"; exit 1; }
	@rm -rf $(FLOOR_DIR) && mkdir -p $(FLOOR_DIR)
	@for netlist in $(FLOOR_NETLISTS); do \
	  test -f $$netlist || { echo "floor: $(FLOOR_GRADE): no netlist $$netlist"; exit 1; }; \
	done
	@cat $(FLOOR_NETLISTS) > $(FLOOR_DIR)/netlist.v
	@start=$$(date +%s%N); \
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_LIB); write_verilog -noattr $(FLOOR_DIR)/cells.v" \
	  > $(FLOOR_DIR)/cells.log 2>&1 || { tail -n 20 $(FLOOR_DIR)/cells.log; exit 1; }; \
	python3 tests/scan/trace_chains.py --top $(ECO_TOP) --cells $(FLOOR_DIR)/cells.v $(SCAN_MODELS) \
	  --netlist $(FLOOR_DIR)/netlist.v --include $(FLOOR_DIR)/scan_chains.svh \
	  --report $(FLOOR_DIR)/chains.txt $(FLOOR_FLOPS) || exit 1; \
	$(call floor_simulate,$(FLOOR_DIR),RBF_LANES=$(FLOOR_LANES_$(FLOOR_GRADE)),$(FLOOR_DIR)/run.log); \
	status=$$?; \
	grep -E '^FLOOR' $(FLOOR_DIR)/run.log | sed 's/^/$(FLOOR_GRADE): /'; \
	echo "$(FLOOR_GRADE): $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	test $$status -eq 0 && grep -q '^FLOOR PASS' $(FLOOR_DIR)/run.log

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Two faults in a copy of each grade's top netlist, each of which must fail
# the read named for it: bit 0 of GAIN_FLOOR holding its own Q, so that no
# cfg reset clears it after a shift, and a cfg reset synchronizer that the
# core reset pin also drives, so that a core reset alone clears the floor.
FLOOR_FAULTS  := hold core_reset
FLOOR_FAULT_READ_hold       := scan shift, then cfg reset
FLOOR_FAULT_READ_core_reset := scan shift, then core reset
FLOOR_SELFTEST_DIR := $(BUILD)/floor_reset/selftest

# $(call floor_fault,grade,fault): plants the fault and runs the check
define floor_fault
	dir=$(FLOOR_SELFTEST_DIR)/$(1)/$(2); \
	rm -rf $$dir && mkdir -p $$dir; \
	if ! python3 tests/scan/floor_fault.py --fault $(2) --netlist $(firstword $(FLOOR_NETLISTS_$(1))) \
	  --out $$dir/top.v; then \
	  failed=$$((failed + 1)); \
	elif $(MAKE) --no-print-directory floor-reset-one FLOOR_GRADE=$(1) FLOOR_DIR=$$dir/sim \
	  FLOOR_NETLISTS="$$dir/top.v $(wordlist 2,$(words $(FLOOR_NETLISTS_$(1))),$(FLOOR_NETLISTS_$(1)))" \
	  > $$dir/make.log 2>&1; then \
	  echo "floor: $(1): fault $(2) passed the check"; failed=$$((failed + 1)); \
	elif ! grep -q '^FLOOR FAIL  $(FLOOR_FAULT_READ_$(2)):' $$dir/sim/run.log; then \
	  echo "floor: $(1): fault $(2) did not fail the read after $(FLOOR_FAULT_READ_$(2))"; \
	  failed=$$((failed + 1)); \
	else \
	  echo "floor: $(1): fault $(2) fails the read after $(FLOOR_FAULT_READ_$(2)), as it must"; \
	fi;
endef

floor-reset-selftest:
	@failed=0; \
	$(foreach grade,$(FLOOR_GRADES),$(foreach fault,$(FLOOR_FAULTS),$(call floor_fault,$(grade),$(fault)))) \
	test $$failed -eq 0
