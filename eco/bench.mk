# ECO testbench and model tests on the patched copy

ECO_BENCH_DIR := $(ECO_BUILD)/bench
ECO_RELEASE_BENCH_DIR := $(ECO_BUILD)/bench_release
ECO_BENCH_THREADS ?= $(BENCH_THREADS)
ECO_TB_FILES := $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
ECO_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(ECO_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top downy_vqm_tb $(BENCH_DIR)/icg_model.sv $(BENCH_MACROS)

# Runs that hold read-and-clear cases, and the phrase that every failure line
# of those cases carries
ECO_CLEAR_RUNS := config ecc hazard sweep backpressure reset_core reset_both random
ECO_CLEAR_FAILURE := read and clear

$(ECO_TB_FILES): $(ECO_BUILD)/src.done

$(ECO_BENCH_DIR)/obj/Vdowny_vqm_tb: $(ECO_RTL_FILES) $(ECO_TB_FILES) $(BENCH_MACROS) $(BENCH_DIR)/icg_model.sv
	@mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D) $(ECO_RTL_FILES) $(ECO_TB_FILES) > $(ECO_BENCH_DIR)/build.log 2>&1 || \
	  { tail -30 $(ECO_BENCH_DIR)/build.log; exit 1; }

# The patched bench against the release's RTL files
$(ECO_RELEASE_BENCH_DIR)/obj/Vdowny_vqm_tb: $(RTL_FILES) $(ECO_TB_FILES) $(BENCH_MACROS) $(BENCH_DIR)/icg_model.sv
	@mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D) $(RTL_FILES) $(ECO_TB_FILES) > $(ECO_RELEASE_BENCH_DIR)/build.log 2>&1 || \
	  { tail -30 $(ECO_RELEASE_BENCH_DIR)/build.log; exit 1; }

$(ECO_BENCH_DIR)/runs.txt $(ECO_RELEASE_BENCH_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $@

# A run passes as in the release bench: its last line of its own is BENCH PASS
# and no line says BENCH FAIL.
.PHONY: eco-bench eco-model-test eco-bench-release-rtl
eco-bench: $(ECO_BENCH_DIR)/obj/Vdowny_vqm_tb $(ECO_BENCH_DIR)/runs.txt
	@mkdir -p $(ECO_BENCH_DIR)/runs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(ECO_BENCH_DIR)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $< $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-60s pass  %5.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-60s FAIL  %5.1f s  (%s)\n' "$$name" "$$seconds" "$$log"; \
	    failed=1; \
	  fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	exit $$failed

eco-model-test: $(ECO_BUILD)/src.done
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_vqm_model.py

# The release RTL rejects opcode 5, so each run with read-and-clear cases must
# end on the bench's own BENCH FAIL, with a clean exit and its first failure
# line from a read-and-clear check. A crash, a time-out, a pass or a first
# failure elsewhere fails this target.
eco-bench-release-rtl: $(ECO_RELEASE_BENCH_DIR)/obj/Vdowny_vqm_tb $(ECO_RELEASE_BENCH_DIR)/runs.txt
	@mkdir -p $(ECO_RELEASE_BENCH_DIR)/runs
	@failed=0; \
	for test in $(ECO_CLEAR_RUNS); do \
	  args=$$(grep -E "^\+test=$$test( |$$)" $(ECO_RELEASE_BENCH_DIR)/runs.txt); \
	  if [ -z "$$args" ]; then echo "$$test: no such run in design.json"; failed=1; continue; fi; \
	  log=$(ECO_RELEASE_BENCH_DIR)/runs/$$test.log; \
	  timeout 300 $< $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  first=$$(grep -m 1 'BENCH FAIL' $$log); \
	  if [ $$status -eq 0 ] && [ "$${last#BENCH FAIL}" != "$$last" ] && \
	     printf '%s\n' "$$first" | grep -q '$(ECO_CLEAR_FAILURE)'; then \
	    printf '%-14s fails as expected: %s\n' "$$test" "$$first"; \
	  else \
	    printf '%-14s UNEXPECTED (exit %s, last line: %s, first failure: %s)\n' "$$test" "$$status" "$$last" "$${first:-none}"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
