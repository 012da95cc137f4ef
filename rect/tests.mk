# Own tests of release 2.0: release 1.4's tests on its RTL and final netlist

# Four-state reset with the macro pins and the pause bit
# Release 1.4's runs on release 2.0's copy, judged as release 1.4's are.
RECT_FOUR_STATE_DIR := $(RECT_BUILD)/dft/four_state

.PHONY: rect-four-state-rtl rect-four-state-rtl-selftest
rect-four-state-rtl: $(RECT_BUILD)/src.done
	$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(RECT_FOUR_STATE_DIR) RTL_FILES="$(RECT_RTL_FILES)" \
	  FOUR_STATE_TESTS="$(PAUSE_FOUR_STATE_TESTS)" FOUR_STATE_PLUSARGS=+gated_macro_clocks \
	  FOUR_STATE_EXTRA="$(PAUSE_FOUR_STATE_RTL)"
	@for test in $(PAUSE_FOUR_STATE_TESTS); do log=$(RECT_FOUR_STATE_DIR)/$$test.log; \
	  case $$test in pause_core) beats=1 ;; pause_fab) beats=2 ;; *) beats=0 ;; esac; \
	  grep '^FOUR-STATE pause bit' $$log | sed "s/^/$$test: /"; \
	  $(call pause_bit_judged,$$log,$$beats) || { echo "rect-four-state-rtl: the pause bit was not judged in $$test"; exit 1; }; \
	done

# A copy without the reset of pause_q must be caught on the bit itself.
$(RECT_FOUR_STATE_DIR)/reset_mutant.f: $(RECT_BUILD)/src.done tests/lp/rtl_mutant.py $(PAUSE_FOUR_STATE_RTL)
	@mkdir -p $(@D)
	$(PYTHON) tests/lp/rtl_mutant.py pause_reset $(RECT_FOUR_STATE_DIR)/reset_mutant $(RECT_RTL_FILES)
	( echo $(FOUR_STATE_KIT_SEQ); for f in $(RECT_RTL_FILES); do echo $(RECT_FOUR_STATE_DIR)/reset_mutant/$$(basename $$f); done; \
	  for f in $(LP_MODEL) tests/reset/four_state_tb.sv $(PAUSE_FOUR_STATE_RTL); do echo $$f; done ) > $@

rect-four-state-rtl-selftest: $(RECT_FOUR_STATE_DIR)/reset_mutant.f
	@log=$(RECT_FOUR_STATE_DIR)/reset_mutant_both.log; \
	timeout 600 $(call sim_run,$<,four_state_tb,+test=both +gated_macro_clocks) > $$log 2>&1; status=$$?; \
	grep -m 4 "FOUR-STATE" $$log; \
	if [ $$status -ne 0 ] && grep -q "FAIL at .*: request pause unknown" $$log && $(call pause_bit_judged,$$log,0); then \
	  echo "rect-four-state-rtl-selftest: copy without the pause_q reset caught"; \
	else echo "rect-four-state-rtl-selftest: FAIL, copy without the pause_q reset not caught on the bit (exit $$status)"; exit 1; fi

RECT_OWN_CHECKS += rect-four-state-rtl rect-four-state-rtl-selftest

# Macro clock pulses, in the workload and in scan shift
$(eval $(call final_netlist_tests,rect,RECT))

# Every own check of this layout, one after the other
.PHONY: rect-own-tests
rect-own-tests:
	scripts/run_tests.sh $(RECT_OWN_CHECKS)

# Macro collisions on release 2.0's RTL
# Release 1.3's collision run on its own RTL (lp-collision-rtl) now fails on
# the hazard run's record-order check, which the status merge of releases
# 1.0.1 to 1.4 breaks. Release 2.0 has release 1.3's gated macros and H2
# forward with the mended merge, so the run and its copy without H2 are
# judged on its RTL in CI, and release 1.3's stay in make signoff.
RECT_BENCH_DIR := $(RECT_BUILD)/tests/bench_rtl
RECT_BENCH_FILES := $(addprefix $(RECT_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

$(RECT_BENCH_DIR)/probes_rtl.sv: tests/lp/macro_probes.py
	@mkdir -p $(@D)
	$(PYTHON) tests/lp/macro_probes.py --out $@

$(RECT_BENCH_DIR)/rtl.f: $(RECT_BUILD)/src.done $(RECT_BENCH_DIR)/probes_rtl.sv
	( echo $(LP_KIT_SEQ); for f in $(RECT_RTL_FILES) $(LP_MODEL) $(RECT_BENCH_FILES) $(RECT_BENCH_DIR)/probes_rtl.sv \
	  $(LP_MONITOR_FILES); do echo $$f; done ) > $@

$(RECT_BENCH_DIR)/no_h2.f: $(RECT_BUILD)/src.done $(RECT_BENCH_DIR)/probes_rtl.sv tests/lp/rtl_mutant.py
	$(PYTHON) tests/lp/rtl_mutant.py no_h2 $(RECT_BENCH_DIR)/no_h2 $(RECT_RTL_FILES)
	( echo $(LP_KIT_SEQ); for f in $(RECT_RTL_FILES); do echo $(RECT_BENCH_DIR)/no_h2/$$(basename $$f); done; \
	  for f in $(LP_MODEL) $(RECT_BENCH_FILES) $(RECT_BENCH_DIR)/probes_rtl.sv $(LP_MONITOR_FILES); do echo $$f; done ) > $@

.PHONY: rect-collision-rtl rect-collision-selftest
rect-collision-rtl rect-collision-selftest: LP_BENCH_DIR = $(RECT_BENCH_DIR)
rect-collision-rtl: $(RECT_BENCH_DIR)/rtl.f
	@$(call monitored_run,$<,rtl_hazard,hazard) && $(call collided,rtl_hazard)

# Without H2 the hazard run must fail on the bench's own check, and not on
# its record order, which release 2.0's merge keeps.
rect-collision-selftest: $(RECT_BENCH_DIR)/no_h2.f
	@if $(call monitored_run,$<,no_h2_hazard,hazard); then echo "rect-collision-selftest: copy without H2 passed"; exit 1; fi
	@log=$(RECT_BENCH_DIR)/no_h2_hazard.log; first=$$(grep -m 1 'BENCH FAIL' $$log); \
	if [ -n "$$first" ] && ! printf '%s\n' "$$first" | grep -q 'records of VOQ' && grep -q '^MONITOR SUMMARY' $$log; then \
	  echo "rect-collision-selftest: copy without H2 caught: $$first"; \
	else echo "rect-collision-selftest: FAIL, the copy without H2 did not end on the bench's own failure"; exit 1; fi
