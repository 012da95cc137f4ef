# Own tests of release 1.3's gated macro clocks

LP_TEST_DIR := $(LP_BUILD)/tests
LP_MODEL := macros/fakeregfile_128x64.sv

# Macro model alone
# Verilator keeps two states, so the bench there only checks that a collision
# read shows neither stored word. Unknown data is checked in the simulator.
LP_MODEL_DIR := $(LP_TEST_DIR)/macro_model
LP_MODEL_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DTWO_STATE --x-assign 0 --top macro_model_tb

$(LP_MODEL_DIR)/no_stamp.sv: $(LP_MODEL) tests/lp/drop_collision_stamp.py
	@mkdir -p $(@D)
	$(PYTHON) tests/lp/drop_collision_stamp.py $< $@

# macro_model_check MODEL, NAME: both simulators, exit 0 only if both pass
macro_model_check = mkdir -p $(LP_MODEL_DIR); \
  printf '%s\n' $(1) tests/lp/macro_model_tb.sv > $(LP_MODEL_DIR)/$(2).f; \
  timeout 120 $(call sim_run,$(LP_MODEL_DIR)/$(2).f,macro_model_tb,) > $(LP_MODEL_DIR)/$(2)_four.log 2>&1; four=$$?; \
  grep "MACRO MODEL" $(LP_MODEL_DIR)/$(2)_four.log | sed 's/^/four-state: /'; \
  $(LP_MODEL_VERILATOR) -Mdir $(LP_MODEL_DIR)/$(2)_obj $(1) tests/lp/macro_model_tb.sv > $(LP_MODEL_DIR)/$(2)_build.log 2>&1 \
    && timeout 60 $(LP_MODEL_DIR)/$(2)_obj/Vmacro_model_tb > $(LP_MODEL_DIR)/$(2)_two.log 2>&1; two=$$?; \
  grep "MACRO MODEL" $(LP_MODEL_DIR)/$(2)_two.log | sed 's/^/two-state: /'; \
  [ $$four -eq 0 ] && grep -q "^MACRO MODEL PASS" $(LP_MODEL_DIR)/$(2)_four.log && \
  [ $$two -eq 0 ] && grep -q "^MACRO MODEL PASS" $(LP_MODEL_DIR)/$(2)_two.log

.PHONY: lp-macro-model lp-macro-model-selftest
lp-macro-model:
	@$(call macro_model_check,$(LP_MODEL),model) || { echo "lp-macro-model: FAIL"; exit 1; }
	@echo "lp-macro-model: pass"

# The copy without the write port's stamp must fail the read-first case in
# both simulators, and only there.
lp-macro-model-selftest: $(LP_MODEL_DIR)/no_stamp.sv
	@if $(call macro_model_check,$<,no_stamp); then echo "lp-macro-model-selftest: copy without the stamp passed"; exit 1; fi
	@grep -q "FAIL at .*: read first: collision read not unknown" $(LP_MODEL_DIR)/no_stamp_four.log && \
	  grep -q "FAIL at .*: read first: collision read gave a stored word" $(LP_MODEL_DIR)/no_stamp_two.log || \
	  { echo "lp-macro-model-selftest: FAIL, the read-first case was not the one caught"; exit 1; }
	@if grep "FAIL at" $(LP_MODEL_DIR)/no_stamp_four.log $(LP_MODEL_DIR)/no_stamp_two.log | grep -qv ": read first"; then \
	  echo "lp-macro-model-selftest: FAIL, a case other than read first failed"; exit 1; fi
	@echo "lp-macro-model-selftest: copy without the stamp caught on read first"

# Four-state reset, bad cases
# A copy without the reset of a_read_enable must be caught on a read clock
# pin. Release 1.1's free macro clocks, judged as gated, must be caught on
# their initialization edge count, which shows that the count runs.
LP_FOUR_STATE_DIR := $(LP_BUILD)/dft/four_state
LP_KIT_SEQ := $(FOUR_STATE_KIT_SEQ)

$(LP_FOUR_STATE_DIR)/enable_mutant.f: $(LP_BUILD)/src.done tests/lp/drop_enable_reset.py
	@mkdir -p $(@D)
	$(PYTHON) tests/lp/drop_enable_reset.py $(LP_FOUR_STATE_DIR)/enable_mutant $(LP_RTL_FILES)
	( echo $(LP_KIT_SEQ); for f in $(LP_RTL_FILES); do echo $(LP_FOUR_STATE_DIR)/enable_mutant/$$(basename $$f); done; \
	  echo $(LP_MODEL); echo tests/reset/four_state_tb.sv ) > $@

$(LP_FOUR_STATE_DIR)/free_clocks.f: $(ECO_BUILD)/src.done
	@mkdir -p $(@D)
	( echo $(LP_KIT_SEQ); for f in $(ECO_RTL_FILES); do echo $$f; done; \
	  echo $(LP_MODEL); echo tests/reset/four_state_tb.sv ) > $@

.PHONY: lp-four-state-selftest
lp-four-state-selftest: $(LP_FOUR_STATE_DIR)/enable_mutant.f $(LP_FOUR_STATE_DIR)/free_clocks.f
	@log=$(LP_FOUR_STATE_DIR)/enable_mutant_both.log; \
	timeout 600 $(call sim_run,$(LP_FOUR_STATE_DIR)/enable_mutant.f,four_state_tb,+test=both +gated_macro_clocks) > $$log 2>&1; status=$$?; \
	grep -m 3 "FOUR-STATE" $$log; \
	if [ $$status -ne 0 ] && grep -q "FAIL at .*: bank [0-7] macro [01] rclk unknown" $$log; then echo "lp-four-state-selftest: enable mutant caught"; \
	else echo "lp-four-state-selftest: FAIL, enable mutant not caught on rclk (exit $$status)"; exit 1; fi
	@log=$(LP_FOUR_STATE_DIR)/free_clocks_both.log; \
	timeout 600 $(call sim_run,$(LP_FOUR_STATE_DIR)/free_clocks.f,four_state_tb,+test=both +gated_macro_clocks) > $$log 2>&1; status=$$?; \
	grep -m 3 "FOUR-STATE" $$log; \
	if [ $$status -ne 0 ] && grep -q "FAIL at .*: bank [0-7] macro [01]: [0-9]* wclk edges in initialization, expected 128" $$log; then \
	  echo "lp-four-state-selftest: free clocks caught"; \
	else echo "lp-four-state-selftest: FAIL, free clocks not caught on the edge count (exit $$status)"; exit 1; fi
