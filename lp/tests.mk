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
