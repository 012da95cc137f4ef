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

# Directed tests of the request pause
# resume: a request held in front of the crossing during a pause enters it by
# edge 0 of the resume's reply. core_reset: a core reset while the pause reply
# waits behind two flow-change records discards the reply and clears the bit.
# Each is refused on its faulty copies, each for its own failure line.
PAUSE_DIRECTED_DIR := $(PAUSE_BUILD)/tests/directed
PAUSE_DIRECTED_BENCH := tests/pause/pause_directed_tb.sv
PAUSE_DIRECTED_FAULTS := late_resume reply_kept bit_kept

# directed_list RTL_FILES: the simulator's file list for the bench
directed_list = ( echo $(FOUR_STATE_KIT_SEQ); for f in $(1); do echo $$f; done; echo $(LP_MODEL); echo $(PAUSE_DIRECTED_BENCH) )

$(PAUSE_DIRECTED_DIR)/rtl.f: $(PAUSE_BUILD)/src.done $(PAUSE_DIRECTED_BENCH)
	@mkdir -p $(@D)
	$(call directed_list,$(PAUSE_RTL_FILES)) > $@

$(PAUSE_DIRECTED_DIR)/%.f: $(PAUSE_BUILD)/src.done $(PAUSE_DIRECTED_BENCH) tests/pause/pause_faults.py
	@mkdir -p $(@D)
	$(PYTHON) tests/pause/pause_faults.py $* $(PAUSE_DIRECTED_DIR)/$* $(PAUSE_RTL_FILES)
	$(call directed_list,$(addprefix $(PAUSE_DIRECTED_DIR)/$*/,$(notdir $(PAUSE_RTL_FILES)))) > $@

# directed_pass TEST: a run passes on exit 0 with its PASS line
define directed_pass
	@log=$(PAUSE_DIRECTED_DIR)/$(1).log; \
	timeout 900 $(call sim_run,$(PAUSE_DIRECTED_DIR)/rtl.f,pause_directed_tb,+test=$(1)) > $$log 2>&1; status=$$?; \
	grep "^PAUSE-DIRECTED" $$log; \
	if [ $$status -eq 0 ] && grep -q "^PAUSE-DIRECTED PASS $(1)$$" $$log; then echo "pause-directed $(1): pass"; \
	else echo "pause-directed $(1): FAIL (exit $$status, $$log)"; exit 1; fi
endef

# directed_refuse TEST, FAULT, LINE: the faulty copy must fail with LINE
define directed_refuse
	@log=$(PAUSE_DIRECTED_DIR)/$(2)_$(1).log; \
	timeout 900 $(call sim_run,$(PAUSE_DIRECTED_DIR)/$(2).f,pause_directed_tb,+test=$(1)) > $$log 2>&1; status=$$?; \
	grep "^PAUSE-DIRECTED" $$log; \
	if [ $$status -ne 0 ] && grep -q "^PAUSE-DIRECTED FAIL at .*: $(3)" $$log; then echo "pause-directed $(1): copy $(2) refused"; \
	else echo "pause-directed $(1): FAIL, copy $(2) not refused for its own failure (exit $$status, $$log)"; exit 1; fi
endef

.PHONY: pause-directed-resume pause-directed-resume-selftest pause-directed-core-reset pause-directed-core-reset-selftest
pause-directed-resume: $(PAUSE_DIRECTED_DIR)/rtl.f
	$(call directed_pass,resume)

pause-directed-resume-selftest: $(PAUSE_DIRECTED_DIR)/late_resume.f
	$(call directed_refuse,resume,late_resume,held request written into the crossing at edge [0-9]* of the resume's reply)

pause-directed-core-reset: $(PAUSE_DIRECTED_DIR)/rtl.f
	$(call directed_pass,core_reset)

pause-directed-core-reset-selftest: $(PAUSE_DIRECTED_DIR)/reply_kept.f $(PAUSE_DIRECTED_DIR)/bit_kept.f
	$(call directed_refuse,core_reset,reply_kept,record of kind 1 for [0-9]* presented after the core reset)
	$(call directed_refuse,core_reset,bit_kept,no request for [0-9]* on req_ after the core reset)

PAUSE_DIRECTED_TESTS := pause-directed-resume pause-directed-resume-selftest \
  pause-directed-core-reset pause-directed-core-reset-selftest
