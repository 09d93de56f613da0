# ============================================================================
# tools/xcheck.mk    Four-state reset simulation of the RTL
# ============================================================================

XCHECK_DIR     ?= $(BUILD)/xcheck
XCHECK_RTL     ?= $(RTL_gomphrena_rbf)
XCHECK_DEFINES ?=
XCHECK_BENCH   := tests/xcheck/xcheck_tb.sv
XCHECK_FIRST   := both core cfg
XCHECK_THREADS := 4
XCHECK_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS   = $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(foreach macro,$(MACROS),$(XCHECK_KIT)/sg13g2_sram/verilog/$(macro).v) \
                  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: xcheck xcheck-selftest

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One run for each reset that comes first after power-up. The kit's cell
# and SRAM models are read in place as libraries.
xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@failures=0; \
	for first in $(XCHECK_FIRST); do \
	  log=$(XCHECK_DIR)/first_$$first.log; \
	  start=$$(date +%s%N); \
	  poppy sim $(addprefix -v ,$(XCHECK_MODELS)) $(addprefix -D ,$(XCHECK_DEFINES)) $(XCHECK_RTL) $(XCHECK_BENCH) \
	    --top xcheck_tb --seed 1 -nospecify --threads $(XCHECK_THREADS) \
	    --build-threads $(XCHECK_THREADS) --cache $(XCHECK_DIR)/cache +first=$$first \
	    > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -m 1 -E '^XCHECK (PASS|FAIL)' $$log || echo 'no verdict'); \
	  printf 'first %-5s %6d ms  %s\n' $$first $$milliseconds "$$verdict"; \
	  grep -m 5 -E 'XCHECK .* unknown at cycle' $$log | sed 's/^/    /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $$log; then \
	    failures=$$((failures + 1)); \
	  fi; \
	done; \
	if [ $$failures -ne 0 ]; then echo "xcheck: $$failures runs failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# A copy of the RTL loses the reset of the sequencer's running flag, which
# desc_ready follows, and the runs must then fail.
XCHECK_SELFTEST_DIR  = $(BUILD)/xcheck/selftest
XCHECK_FAULT         = running      <= 1'b0;

xcheck-selftest:
	@rm -rf $(XCHECK_SELFTEST_DIR) && mkdir -p $(XCHECK_SELFTEST_DIR)/rtl
	@cp $(RTL_gomphrena_rbf) $(XCHECK_SELFTEST_DIR)/rtl/
	@grep -v -F "$(XCHECK_FAULT)" rtl/line_sequencer.sv > $(XCHECK_SELFTEST_DIR)/rtl/line_sequencer.sv
	@if cmp -s rtl/line_sequencer.sv $(XCHECK_SELFTEST_DIR)/rtl/line_sequencer.sv; then \
	  echo "xcheck: the fault matches no line of rtl/line_sequencer.sv"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(XCHECK_SELFTEST_DIR)/runs \
	  XCHECK_RTL="$(addprefix $(XCHECK_SELFTEST_DIR)/,$(RTL_gomphrena_rbf))"; then \
	  echo "xcheck: the missing reset was not found"; exit 1; \
	else \
	  echo "xcheck: the missing reset fails, as it must"; \
	fi
