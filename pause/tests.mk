# Own tests of release 1.4's request pause

# Four-state reset with the pause bit
# Release 1.3's runs, and two more with a pause beat before a core reset and
# before a fabric reset. A check bound into the bench reads the bit through a
# probe of the RTL hierarchy. It wants the bit known once the core reset has
# had its bound, 0 at each core reset's release, and equal to the last
# answered beat otherwise. Each run must show that the check judged cycles,
# and each pause run that it saw its beats answered, so a bind that never
# took effect fails too.
PAUSE_FOUR_STATE_DIR := $(PAUSE_BUILD)/dft/four_state
PAUSE_FOUR_STATE_RTL := tests/pause/pause_reset_check.sv tests/pause/pause_probe_rtl.sv
PAUSE_FOUR_STATE_TESTS := $(FOUR_STATE_TESTS) pause_core pause_fab

# pause_bit_judged LOG, BEATS: the bound check's line with cycles judged and
# at least BEATS answered beats
pause_bit_judged = awk -v beats=$(2) '/^FOUR-STATE pause bit: [0-9]+ core cycles judged, [0-9]+ core reset releases, [0-9]+ pause beats answered$$/ \
  { found = ($$4 > 0 && $$8 > 0 && $$12 >= beats) } END { exit !found }' $(1)

.PHONY: pause-four-state-rtl pause-four-state-rtl-selftest
pause-four-state-rtl: $(PAUSE_BUILD)/src.done
	$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(PAUSE_FOUR_STATE_DIR) RTL_FILES="$(PAUSE_RTL_FILES)" \
	  FOUR_STATE_TESTS="$(PAUSE_FOUR_STATE_TESTS)" FOUR_STATE_PLUSARGS=+gated_macro_clocks \
	  FOUR_STATE_EXTRA="$(PAUSE_FOUR_STATE_RTL)"
	@for test in $(PAUSE_FOUR_STATE_TESTS); do log=$(PAUSE_FOUR_STATE_DIR)/$$test.log; \
	  case $$test in pause_core) beats=1 ;; pause_fab) beats=2 ;; *) beats=0 ;; esac; \
	  grep '^FOUR-STATE pause bit' $$log | sed "s/^/$$test: /"; \
	  $(call pause_bit_judged,$$log,$$beats) || { echo "pause-four-state-rtl: the pause bit was not judged in $$test"; exit 1; }; \
	done

# A copy without the reset of pause_q must be caught on the bit itself.
$(PAUSE_FOUR_STATE_DIR)/reset_mutant.f: $(PAUSE_BUILD)/src.done tests/lp/rtl_mutant.py $(PAUSE_FOUR_STATE_RTL)
	@mkdir -p $(@D)
	$(PYTHON) tests/lp/rtl_mutant.py pause_reset $(PAUSE_FOUR_STATE_DIR)/reset_mutant $(PAUSE_RTL_FILES)
	( echo $(FOUR_STATE_KIT_SEQ); for f in $(PAUSE_RTL_FILES); do echo $(PAUSE_FOUR_STATE_DIR)/reset_mutant/$$(basename $$f); done; \
	  for f in $(LP_MODEL) tests/reset/four_state_tb.sv $(PAUSE_FOUR_STATE_RTL); do echo $$f; done ) > $@

pause-four-state-rtl-selftest: $(PAUSE_FOUR_STATE_DIR)/reset_mutant.f
	@log=$(PAUSE_FOUR_STATE_DIR)/reset_mutant_both.log; \
	timeout 600 $(call sim_run,$<,four_state_tb,+test=both +gated_macro_clocks) > $$log 2>&1; status=$$?; \
	grep -m 4 "FOUR-STATE" $$log; \
	if [ $$status -ne 0 ] && grep -q "FAIL at .*: request pause unknown" $$log && $(call pause_bit_judged,$$log,0); then \
	  echo "pause-four-state-rtl-selftest: copy without the pause_q reset caught"; \
	else echo "pause-four-state-rtl-selftest: FAIL, copy without the pause_q reset not caught on the bit (exit $$status)"; exit 1; fi
