# Simulator commands for the scan and four-state benches

SIM_THREADS ?= 3
SIM_CPUS = $(shell $(PYTHON) -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(SIM_THREADS)])))')

# sim_run FILE_LIST, TOP, PLUSARGS: compile and run in four states from X.
# Specify blocks are off because the kit's cell models carry zero delays only.
sim_run = taskset -c $(SIM_CPUS) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3)

# Four-state reset runs on the RTL
FOUR_STATE_DIR := $(BUILD)/dft/four_state
FOUR_STATE_TESTS := both core core_again fab_again
FOUR_STATE_PLUSARGS ?=
FOUR_STATE_KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# Checks bound into the bench for one release
FOUR_STATE_EXTRA ?=

$(FOUR_STATE_DIR)/rtl.f: design.json $(FOUR_STATE_EXTRA)
	@mkdir -p $(@D)
	( echo $(FOUR_STATE_KIT_SEQ); for f in $(RTL_FILES); do echo $$f; done; \
	  echo macros/fakeregfile_128x64.sv; echo tests/reset/four_state_tb.sv; \
	  for f in $(FOUR_STATE_EXTRA); do echo $$f; done ) > $@

$(FOUR_STATE_DIR)/mutant.f: design.json tests/reset/drop_reset.py
	@mkdir -p $(@D)
	$(PYTHON) tests/reset/drop_reset.py $(FOUR_STATE_DIR)/mutant $(RTL_FILES)
	( echo $(FOUR_STATE_KIT_SEQ); for f in $(RTL_FILES); do echo $(FOUR_STATE_DIR)/mutant/$$(basename $$f); done; \
	  echo macros/fakeregfile_128x64.sv; echo tests/reset/four_state_tb.sv ) > $@

# A run passes on exit 0 with its PASS line; a time-out or crash fails.
.PHONY: four-state four-state-selftest
four-state: $(FOUR_STATE_DIR)/rtl.f
	@failed=0; for test in $(FOUR_STATE_TESTS); do \
	  log=$(FOUR_STATE_DIR)/$$test.log; \
	  timeout 600 $(call sim_run,$<,four_state_tb,+test=$$test $(FOUR_STATE_PLUSARGS)) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "FOUR-STATE PASS $$test" $$log; then echo "four-state $$test: pass"; \
	  else echo "four-state $$test: FAIL (exit $$status, $$log)"; grep "FOUR-STATE FAIL" $$log; failed=1; fi; \
	done; exit $$failed

# The copy without the stat_valid reset must be caught on stat_valid itself.
four-state-selftest: $(FOUR_STATE_DIR)/mutant.f
	@log=$(FOUR_STATE_DIR)/mutant_both.log; \
	timeout 600 $(call sim_run,$<,four_state_tb,+test=both $(FOUR_STATE_PLUSARGS)) > $$log 2>&1; status=$$?; \
	grep "FOUR-STATE" $$log; \
	if [ $$status -ne 0 ] && grep -q "FAIL at .*stat_valid unknown" $$log; then echo "four-state-selftest: mutant caught"; \
	else echo "four-state-selftest: FAIL, mutant not caught on stat_valid (exit $$status)"; exit 1; fi
