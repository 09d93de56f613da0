# ============================================================================
# mk/scan.mk    Scan shift simulation of the placed netlists
# ============================================================================

SCAN_DIR      ?= $(BUILD)/scan/$(LEVEL)$(GRADE_SUFFIX)
SCAN_SEED     ?= 1
SCAN_JOBS     := 4
SCAN_LIB      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_MODELS   := tests/scan/scan_models.sv
SCAN_BENCH    := tests/scan/scan_shift_tb.sv

# The top's netlist holds the partitions as instances, so the partition's
# netlist joins it and the top's chains 0 to 7 run through all four.
SCAN_NETLISTS_rbf_partition  = $(FLOW_BUILD)/5_place.v
SCAN_NETLISTS_gomphrena_rbf  = $(FLOW_BUILD)/5_place.v $(BLOCK_BUILD)/5_place.v
SCAN_NETLISTS ?= $(SCAN_NETLISTS_$(LEVEL))

SCAN_DEFINES_rbf_partition  :=
SCAN_DEFINES_gomphrena_rbf  := +define+SCAN_TOP_LEVEL
SCAN_BENCH_DEFINES          ?=

SCAN_FLAGS    := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                 --x-initial unique --x-assign unique -j $(SCAN_JOBS)

.PHONY: scan-sim scan-selftest

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
# The netlists are not prerequisites, because their rules would start the
# layout. They are read as they stand and copied first, so that a layout
# run that rewrites them cannot mix two versions into one simulation.
scan-sim:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@for netlist in $(SCAN_NETLISTS); do \
	  test -f $$netlist || { echo "scan: $(LEVEL): no netlist $$netlist"; exit 1; }; \
	done
	@cat $(SCAN_NETLISTS) > $(SCAN_DIR)/netlist.v
	@echo "$(LEVEL): scan shift simulation"
	@start=$$(date +%s%N); \
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_LIB); write_verilog -noattr $(SCAN_DIR)/cells.v" \
	  > $(SCAN_DIR)/cells.log 2>&1 || { tail -n 20 $(SCAN_DIR)/cells.log; exit 1; }; \
	python3 tests/scan/trace_chains.py --top $(LEVEL) --cells $(SCAN_DIR)/cells.v $(SCAN_MODELS) \
	  --netlist $(SCAN_DIR)/netlist.v --include $(SCAN_DIR)/scan_chains.svh \
	  --report $(SCAN_DIR)/chains.txt || exit 1; \
	verilator $(SCAN_FLAGS) $(SCAN_DEFINES_$(LEVEL)) $(SCAN_BENCH_DEFINES) --top-module scan_shift_tb \
	  -Mdir $(SCAN_DIR)/obj -I$(SCAN_DIR) $(SCAN_DIR)/cells.v $(SCAN_MODELS) \
	  $(SCAN_DIR)/netlist.v $(SCAN_BENCH) \
	  > $(SCAN_DIR)/build.log 2>&1 || { tail -n 20 $(SCAN_DIR)/build.log; exit 1; }; \
	built=$$(date +%s%N); \
	$(SCAN_DIR)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
	  > $(SCAN_DIR)/run.log 2>&1; \
	status=$$?; \
	grep '^SCAN' $(SCAN_DIR)/run.log; \
	echo "$(LEVEL): build $$(( (built - start) / 1000000000 )) s, run $$(( ($$(date +%s%N) - built) / 1000000 )) ms"; \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/run.log

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Three faults, each of which must make the simulation fail for its own
# reason: one flop of the level's own netlist (the first in SCAN_NETLISTS)
# with its scan enable tied low in a copy, a tester program that drops
# scan_en for the capture one core period late, and one that drives scan_in
# at the falling edge, outside the shift input delay.
SCAN_SELFTEST_DIR := $(BUILD)/scan/selftest/$(LEVEL)

scan-selftest:
	@rm -rf $(SCAN_SELFTEST_DIR) && mkdir -p $(SCAN_SELFTEST_DIR)
	@python3 tests/scan/break_chain.py --netlist $(firstword $(SCAN_NETLISTS)) \
	  --out $(SCAN_SELFTEST_DIR)/broken.v
	@if $(MAKE) --no-print-directory scan-sim SCAN_DIR=$(SCAN_SELFTEST_DIR)/sim \
	  SCAN_NETLISTS="$(SCAN_SELFTEST_DIR)/broken.v $(wordlist 2,$(words $(SCAN_NETLISTS)),$(SCAN_NETLISTS))"; then \
	  echo "scan: $(LEVEL): the broken chain was not found"; exit 1; \
	elif ! grep -q '^SCAN FAIL' $(SCAN_SELFTEST_DIR)/sim/run.log; then \
	  echo "scan: $(LEVEL): the broken chain stopped the simulation before the compare"; exit 1; \
	else \
	  echo "scan: $(LEVEL): the broken chain fails, as it must"; \
	fi
	@if $(MAKE) --no-print-directory scan-sim SCAN_DIR=$(SCAN_SELFTEST_DIR)/late \
	  SCAN_BENCH_DEFINES=+define+SCAN_BAD_PROTOCOL; then \
	  echo "scan: $(LEVEL): the late scan_en was not found"; exit 1; \
	elif ! grep -q '^SCAN PROTOCOL FAIL  scan_en' $(SCAN_SELFTEST_DIR)/late/run.log; then \
	  echo "scan: $(LEVEL): the late scan_en stopped the simulation for another reason"; exit 1; \
	else \
	  echo "scan: $(LEVEL): the late scan_en fails the protocol check, as it must"; \
	fi
	@if $(MAKE) --no-print-directory scan-sim SCAN_DIR=$(SCAN_SELFTEST_DIR)/falling \
	  SCAN_BENCH_DEFINES=+define+SCAN_BAD_SHIFT_TIMING; then \
	  echo "scan: $(LEVEL): scan_in at the falling edge was not found"; exit 1; \
	elif ! grep -q '^SCAN PROTOCOL FAIL  scan_in' $(SCAN_SELFTEST_DIR)/falling/run.log; then \
	  echo "scan: $(LEVEL): scan_in at the falling edge stopped the simulation for another reason"; exit 1; \
	else \
	  echo "scan: $(LEVEL): scan_in at the falling edge fails the shift timing check, as it must"; \
	fi
