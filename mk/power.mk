# ============================================================================
# mk/power.mk    Power profile of a sign-off run
# ============================================================================

PROFILE_RUN    ?= build/signoff/rbf_partition_lanes4
PROFILE_LEVEL  := $(notdir $(patsubst %/,%,$(PROFILE_RUN)))
PROFILE_DIR    := $(BUILD)/power_profile
PROFILE_OUT    := $(PROFILE_DIR)/$(PROFILE_LEVEL).txt
PROFILE_SCRIPT := flow/report/power_profile.py
PROFILE_JOBS   := 2

# The partition's run stands for the bench's instance dut.u_part0.
PROFILE_SCOPE  ?= $(if $(filter rbf_partition%,$(PROFILE_LEVEL)),gomphrena_rbf_tb.dut.u_part0,gomphrena_rbf_tb.dut)

# Exact change counts come from the workload's RTL run of release 1.3's
# change. An empty PROFILE_TRACE leaves them out.
PROFILE_SRC    ?= $(FLOOR_STATUS_SRC)
PROFILE_TRACE  ?= $(PROFILE_DIR)/trace/workload.vcd

.PHONY: power-profile power-trace power-profile-selftest

power-profile: $(PROFILE_TRACE)
	@mkdir -p $(PROFILE_DIR)
	python3 $(PROFILE_SCRIPT) $(PROFILE_RUN) -o $(PROFILE_OUT) \
	  $(if $(PROFILE_TRACE),--trace $(PROFILE_TRACE) --scope $(PROFILE_SCOPE))
	@echo "power profile: $(PROFILE_OUT)"

power-trace: $(PROFILE_TRACE)

# ----------------------------------------------------------------------------
# RTL trace of the workload
# ----------------------------------------------------------------------------
PROFILE_TRACE_DIR := $(PROFILE_DIR)/trace
PROFILE_DUMP      := $(PROFILE_TRACE_DIR)/profile_dump.sv
PROFILE_RTL        = $(sort $(wildcard $(PROFILE_SRC)/rtl/*_pkg.sv)) \
                     $(filter-out %_pkg.sv,$(sort $(wildcard $(PROFILE_SRC)/rtl/*.sv)))

$(PROFILE_DUMP):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module profile_dump;' \
	  '  string path;' \
	  '  initial begin' \
	  '    if (!$$value$$plusargs("dump=%s", path)) path = "workload.vcd";' \
	  '    $$dumpfile(path);' \
	  '    $$dumpvars(0, gomphrena_rbf_tb.dut);' \
	  '  end' \
	  'endmodule' \
	  'bind gomphrena_rbf_tb profile_dump u_profile_dump ();' > $@

$(PROFILE_DIR)/trace/workload.vcd: $(PROFILE_SRC)/vectors.done $(BENCH_GATE_MODEL) $(PROFILE_DUMP)
	@echo "power profile: RTL trace of the workload"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DFUNCTIONAL -j $(PROFILE_JOBS) +define+RBF_LANES=4 --trace-vcd \
	  --top-module gomphrena_rbf_tb -Mdir $(PROFILE_TRACE_DIR)/obj -o Vtrace \
	  $(BENCH_SRAM) $(BENCH_GATE_MODEL) $(PROFILE_RTL) \
	  $(PROFILE_SRC)/tb/rbf_vector_player.sv $(PROFILE_SRC)/tb/gomphrena_rbf_tb.sv $(PROFILE_DUMP) \
	  > $(PROFILE_TRACE_DIR)/build.log 2>&1 || { tail -20 $(PROFILE_TRACE_DIR)/build.log; exit 1; }
	@$(PROFILE_TRACE_DIR)/obj/Vtrace +test=workload +period_ns=$(BENCH_PERIOD) +dump=$@.part \
	  > $(PROFILE_TRACE_DIR)/run.log 2>&1
	@grep -q '^BENCH PASS' $(PROFILE_TRACE_DIR)/run.log \
	  || { tail -20 $(PROFILE_TRACE_DIR)/run.log; rm -f $@.part; exit 1; }
	@mv $@.part $@

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Copies of the run with one file damaged each. The clean copy must pass and
# every damaged one must fail.
PROFILE_TEST_DIR := $(PROFILE_DIR)/selftest

power-profile-selftest:
	@rm -rf $(PROFILE_TEST_DIR)
	@failures=0; cases=0; \
	for case in clean: truncated_instances:unparsed short_instances:'not in instances' garbled_instances:unparsed \
	            shifted_total:differs truncated_activity:closing; do \
	  plant=$${case%%:*}; expect=$${case#*:}; cases=$$((cases + 1)); \
	  copy=$(PROFILE_TEST_DIR)/$$plant; \
	  mkdir -p $$copy/power $$copy/activity $$copy/layout; \
	  ln -s $(abspath $(PROFILE_RUN))/report.json $$copy/report.json; \
	  ln -s $(abspath $(PROFILE_RUN))/layout/final.v $$copy/layout/final.v; \
	  for file in $(abspath $(PROFILE_RUN))/power/*; do ln -s $$file $$copy/power/; done; \
	  ln -s $(abspath $(PROFILE_RUN))/activity/activity.tcl $$copy/activity/activity.tcl; \
	  table=$(PROFILE_RUN)/power/instances.tsv; \
	  case $$plant in \
	    truncated_instances) rm $$copy/power/instances.tsv; \
	      head -c $$(( $$(stat -c %s $$table) / 2 )) $$table > $$copy/power/instances.tsv ;; \
	    short_instances) rm $$copy/power/instances.tsv; \
	      head -n $$(( $$(wc -l < $$table) / 2 )) $$table > $$copy/power/instances.tsv ;; \
	    garbled_instances) rm $$copy/power/instances.tsv; \
	      awk 'NR == 1000 { print "instance sg13g2_buf_1 0.0"; next } { print }' $$table > $$copy/power/instances.tsv ;; \
	    shifted_total) rm $$copy/power/instances.tsv; \
	      shift=$$(python3 -c 'import json, sys; print(2e-6 * json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	        $(PROFILE_RUN)/report.json); \
	      awk -F'\t' -v OFS='\t' -v shift=$$shift 'NR > 1 && !done && $$6 > 0 { $$3 += shift; $$6 += shift; done = 1 } { print }' \
	        $$table > $$copy/power/instances.tsv ;; \
	    truncated_activity) rm $$copy/activity/activity.tcl; \
	      head -n -3 $(PROFILE_RUN)/activity/activity.tcl > $$copy/activity/activity.tcl ;; \
	  esac; \
	  python3 $(PROFILE_SCRIPT) $$copy -o $$copy/profile.txt 2> $$copy/stderr.txt; status=$$?; \
	  message=$$(head -c 150 $$copy/stderr.txt); \
	  if [ -z "$$expect" ]; then ok=$$([ $$status -eq 0 ] && echo 1); \
	  else ok=$$([ $$status -ne 0 ] && grep -q "$$expect" $$copy/stderr.txt && echo 1); fi; \
	  if [ -n "$$ok" ]; then verdict=pass; else verdict=FAIL; failures=$$((failures + 1)); fi; \
	  printf '%-20s exit %d  %s  %s\n' $$plant $$status $$verdict "$$message"; \
	done; \
	echo "$$((cases - failures)) passed, $$failures failed"; \
	[ $$failures -eq 0 ]
