# ============================================================================
# mk/bench_extra.mk    Extra bench runs beside the sign-off runs
# ============================================================================

# The sign-off bench holds twelve runs, its limit. These runs use the same
# testbench and are listed as the extra bench of both sign-off
# configurations, where they count for the mutants but not at a release.
BENCH_EXTRA_RUNS := narrow_fall release_phase

.PHONY: bench-extra

bench-extra: bench-build
	$(call bench_run_all,$(BENCH_DIR)/obj/Vgomphrena_rbf_tb,$(BENCH_EXTRA_RUNS))
