# Release 1.4's model tests, and its patched bench on the patched copy with
# the pause run, which sign-off leaves out because its bench takes twelve runs

PAUSE_BENCH_DIR := $(PAUSE_BUILD)/bench
PAUSE_BENCH_THREADS ?= $(BENCH_THREADS)
PAUSE_TB_FILES := $(addprefix $(PAUSE_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
PAUSE_RUN := +test=pause +seed=21
PAUSE_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(PAUSE_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top downy_vqm_tb $(BENCH_DIR)/icg_model.sv $(BENCH_MACROS)

$(PAUSE_TB_FILES): $(PAUSE_BUILD)/src.done

$(PAUSE_BENCH_DIR)/obj/Vdowny_vqm_tb: $(PAUSE_RTL_FILES) $(PAUSE_TB_FILES) $(BENCH_MACROS) $(BENCH_DIR)/icg_model.sv
	@mkdir -p $(@D)
	$(PAUSE_VERILATOR) -Mdir $(@D) $(PAUSE_RTL_FILES) $(PAUSE_TB_FILES) > $(PAUSE_BENCH_DIR)/build.log 2>&1 || \
	  { tail -30 $(PAUSE_BENCH_DIR)/build.log; exit 1; }

$(PAUSE_BENCH_DIR)/runs.txt: design.json
	@mkdir -p $(@D)
	@{ $(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]'; \
	  echo "$(PAUSE_RUN)"; } > $@

.PHONY: pause-model-test pause-bench pause-bench-selftest
pause-model-test: $(PAUSE_BUILD)/src.done
	cd $(PAUSE_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_vqm_model.py

# A run passes as in the release bench: its last line of its own is BENCH PASS
# and no line says BENCH FAIL. A time-out or crash fails it.
pause-bench: $(PAUSE_BENCH_DIR)/obj/Vdowny_vqm_tb $(PAUSE_BENCH_DIR)/runs.txt
	@mkdir -p $(PAUSE_BENCH_DIR)/runs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(PAUSE_BENCH_DIR)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $< $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-60s pass  %5.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-60s FAIL  %5.1f s  (exit %s, %s)\n' "$$name" "$$seconds" "$$status" "$$log"; \
	    failed=1; \
	  fi; \
	done < $(PAUSE_BENCH_DIR)/runs.txt; \
	grep -h '^pause' $(PAUSE_BENCH_DIR)/runs/test=pause,*.log; \
	exit $$failed

# Copies with one fault each (pause/bench_mutant.py), each with the run that
# must refuse it and a phrase of the failure line that it must print:
# mutant|plusargs|phrase
PAUSE_SELFTEST_DIR := $(PAUSE_BUILD)/bench_selftest
PAUSE_SELFTEST := \
  "rejected|+test=config|request pause (op 6) at" \
  "ready_only|+test=pause +pause_case=traffic|it could not be in the crossing at edge 0" \
  "valid_only|+test=pause +pause_case=full|is eligible and not pending, but no request was issued" \
  "no_gate|+test=pause +pause_case=full|on req_ after the pause reply's edge 0, at most 9" \
  "no_core_reset|+test=pause +pause_case=core|is eligible and not pending, but no request was issued" \
  "fabric_clears|+test=pause +pause_case=fabric|after the crossing had drained" \
  "late|+test=pause +pause_case=gate|it could not be in the crossing at edge 0"
PAUSE_MUTANTS := rejected ready_only valid_only no_gate no_core_reset fabric_clears late

# The copies are compiled without optimization, in a third of the time, and
# their short runs stay short.
$(PAUSE_SELFTEST_DIR)/%/obj/Vdowny_vqm_tb: $(PAUSE_BUILD)/src.done pause/bench_mutant.py $(BENCH_MACROS) $(BENCH_DIR)/icg_model.sv
	@mkdir -p $(@D)
	$(PYTHON) pause/bench_mutant.py $* $(PAUSE_SELFTEST_DIR)/$*/rtl $(PAUSE_RTL_FILES)
	$(PAUSE_VERILATOR) -CFLAGS -O0 -Mdir $(@D) $(addprefix $(PAUSE_SELFTEST_DIR)/$*/rtl/,$(notdir $(PAUSE_RTL_FILES))) \
	  $(PAUSE_TB_FILES) > $(PAUSE_SELFTEST_DIR)/$*/build.log 2>&1 || { tail -30 $(PAUSE_SELFTEST_DIR)/$*/build.log; exit 1; }

# Each run must fail by the bench's own judgment with a clean exit, and print
# the phrase on a failure line. A pass, crash or time-out fails this target.
pause-bench-selftest: $(foreach mutant,$(PAUSE_MUTANTS),$(PAUSE_SELFTEST_DIR)/$(mutant)/obj/Vdowny_vqm_tb)
	@failed=0; \
	for case in $(PAUSE_SELFTEST); do \
	  mutant=$${case%%|*}; rest=$${case#*|}; args=$${rest%%|*}; phrase=$${rest#*|}; \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(PAUSE_SELFTEST_DIR)/$$mutant/$$name.log; \
	  timeout 300 $(PAUSE_SELFTEST_DIR)/$$mutant/obj/Vdowny_vqm_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  line=$$(grep -m 1 -F "$$phrase" $$log | grep 'BENCH FAIL'); \
	  if [ $$status -eq 0 ] && [ "$$last" != "BENCH PASS" ] && [ -n "$$line" ]; then \
	    printf '%-14s %-36s refused: %s\n' "$$mutant" "$$args" "$${line#BENCH FAIL: }"; \
	  else \
	    printf '%-14s %-36s NOT REFUSED as expected (exit %s, last line: %s, first failure: %s)\n' "$$mutant" "$$args" \
	      "$$status" "$$last" "$$(grep -m 1 'BENCH FAIL' $$log || echo none)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
