# ============================================================================
# mk/bench_extra.mk    Extra bench runs beside the sign-off runs
# ============================================================================

# The sign-off bench holds twelve runs, its limit. These runs use the same
# testbench and are listed as the extra bench of both sign-off
# configurations, where they count for the mutants but not at a release.
BENCH_EXTRA_RUNS := narrow_fall release_phase

# A lag below zero, the lowest legal lag, a restart in a pair's reload, a
# restart one frame after a pixel and a core reset in test mode, and then a
# scan shift followed by both resets on the shift testbench. They run on
# rtl/ and on the copy of every later release at the copy's lane count,
# whose player reads the copy's own vectors.
BENCH_MEND_RUNS   := negative_lag negative_deep reload_restart stop_phase \
                     test_reset
BENCH_SHIFT_RUNS  := scan_reset
BENCH_MEND_COPIES := gain_floor lanes4 floor_status deep low_power

.PHONY: bench-extra bench-mend bench-shift-build $(addprefix bench-mend-,rtl $(BENCH_MEND_COPIES))

# The player takes no scan_en, so the shift runs have a top of their own
# that drives the scan pins around it.
bench-shift-build: $(BENCH_GATE_MODEL)
	verilator $(BENCH_FLAGS) --top-module gomphrena_rbf_shift_tb \
	  -Mdir $(BENCH_DIR)/obj_shift -o Vgomphrena_rbf_shift_tb \
	  $(BENCH_SRAM) $(BENCH_GATE_MODEL) $(BENCH_RTL) $(BENCH_PLAYER) tb/gomphrena_rbf_shift_tb.sv \
	  > $(BENCH_DIR)/build_shift.log 2>&1 || { tail -20 $(BENCH_DIR)/build_shift.log; exit 1; }

bench-extra: bench-build bench-shift-build
	$(call bench_run_all,$(BENCH_DIR)/obj/Vgomphrena_rbf_tb,$(BENCH_EXTRA_RUNS) $(BENCH_MEND_RUNS))
	$(call bench_run_all,$(BENCH_DIR)/obj_shift/Vgomphrena_rbf_shift_tb,$(BENCH_SHIFT_RUNS))

# ----------------------------------------------------------------------------
# Runs on rtl/ and on the copies
# ----------------------------------------------------------------------------
# $(call bench_copy,copy,source folder,RTL files,defines)
define bench_copy
	@mkdir -p $(BENCH_DIR)/$(1)
	verilator $(BENCH_FLAGS) $(4) --top-module gomphrena_rbf_tb \
	  -Mdir $(BENCH_DIR)/$(1)/obj -o Vgomphrena_rbf_tb \
	  $(BENCH_SRAM) $(BENCH_GATE_MODEL) $(3) $(2)/tb/rbf_vector_player.sv $(2)/tb/gomphrena_rbf_tb.sv \
	  > $(BENCH_DIR)/$(1)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/$(1)/build.log; exit 1; }
	verilator $(BENCH_FLAGS) $(4) --top-module gomphrena_rbf_shift_tb \
	  -Mdir $(BENCH_DIR)/$(1)/obj_shift -o Vgomphrena_rbf_shift_tb \
	  $(BENCH_SRAM) $(BENCH_GATE_MODEL) $(3) $(2)/tb/rbf_vector_player.sv $(2)/tb/gomphrena_rbf_shift_tb.sv \
	  > $(BENCH_DIR)/$(1)/build_shift.log 2>&1 || { tail -20 $(BENCH_DIR)/$(1)/build_shift.log; exit 1; }
	@echo "$(1) copy"
	$(call bench_run_all,$(BENCH_DIR)/$(1)/obj/Vgomphrena_rbf_tb,$(BENCH_MEND_RUNS),$(BENCH_DIR)/$(1))
	$(call bench_run_all,$(BENCH_DIR)/$(1)/obj_shift/Vgomphrena_rbf_shift_tb,$(BENCH_SHIFT_RUNS),$(BENCH_DIR)/$(1))
endef

bench-mend: $(addprefix bench-mend-,rtl $(BENCH_MEND_COPIES))

bench-mend-rtl: bench-build bench-shift-build
	@echo "rtl/"
	$(call bench_run_all,$(BENCH_DIR)/obj/Vgomphrena_rbf_tb,$(BENCH_MEND_RUNS))
	$(call bench_run_all,$(BENCH_DIR)/obj_shift/Vgomphrena_rbf_shift_tb,$(BENCH_SHIFT_RUNS))

bench-mend-gain_floor: $(BENCH_GATE_MODEL) eco-src
	$(call bench_copy,gain_floor,$(ECO_SRC),$(ECO_RTL),)

bench-mend-lanes4: $(BENCH_GATE_MODEL) lanes4-vectors
	$(call bench_copy,lanes4,$(GRADE_LANES4_SRC),$(GRADE_LANES4_RTL),+define+RBF_LANES=4)

bench-mend-floor_status: $(BENCH_GATE_MODEL) floor-status-vectors
	$(call bench_copy,floor_status,$(FLOOR_STATUS_SRC),$(FLOOR_STATUS_RTL),+define+RBF_LANES=4)

bench-mend-deep: $(BENCH_GATE_MODEL) deep-vectors
	$(call bench_copy,deep,$(GRADE_DEEP_SRC),$(GRADE_DEEP_RTL),+define+RBF_LANES=4)

bench-mend-low_power: $(BENCH_GATE_MODEL) low-power-vectors
	$(call bench_copy,low_power,$(GRADE_LOW_POWER_SRC),$(GRADE_LOW_POWER_RTL),+define+RBF_LANES=4)
