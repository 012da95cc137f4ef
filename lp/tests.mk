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

$(LP_MODEL_DIR)/edge_collision.sv: $(LP_MODEL) tests/lp/edge_collision.py
	@mkdir -p $(@D)
	$(PYTHON) tests/lp/edge_collision.py $< $@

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
# both simulators, and only there. The copy that makes a collision read
# unknown at its own edge must fail both orders, and only on the previous
# word that a flop on that edge takes.
lp-macro-model-selftest: $(LP_MODEL_DIR)/no_stamp.sv $(LP_MODEL_DIR)/edge_collision.sv
	@if $(call macro_model_check,$<,no_stamp); then echo "lp-macro-model-selftest: copy without the stamp passed"; exit 1; fi
	@grep -q "FAIL at .*: read first: collision read not unknown" $(LP_MODEL_DIR)/no_stamp_four.log && \
	  grep -q "FAIL at .*: read first: collision read gave a stored word" $(LP_MODEL_DIR)/no_stamp_two.log || \
	  { echo "lp-macro-model-selftest: FAIL, the read-first case was not the one caught"; exit 1; }
	@if grep "FAIL at" $(LP_MODEL_DIR)/no_stamp_four.log $(LP_MODEL_DIR)/no_stamp_two.log | grep -qv ": read first"; then \
	  echo "lp-macro-model-selftest: FAIL, a case other than read first failed"; exit 1; fi
	@echo "lp-macro-model-selftest: copy without the stamp caught on read first"
	@if $(call macro_model_check,$(LP_MODEL_DIR)/edge_collision.sv,edge_collision); then \
	  echo "lp-macro-model-selftest: copy with the unknown at the edge passed"; exit 1; fi
	@for order in "read first" "write first"; do for log in four two; do \
	  grep -q "FAIL at .*: $$order: previous word not held at the edge" $(LP_MODEL_DIR)/edge_collision_$$log.log || \
	  { echo "lp-macro-model-selftest: FAIL, $$order in $$log states was not caught on the held word"; exit 1; }; \
	done; done
	@if grep "FAIL at" $(LP_MODEL_DIR)/edge_collision_four.log $(LP_MODEL_DIR)/edge_collision_two.log | \
	  grep -qv "first: previous word not held at the edge"; then \
	  echo "lp-macro-model-selftest: FAIL, the copy with the unknown at the edge failed another case"; exit 1; fi
	@echo "lp-macro-model-selftest: copy with the unknown at the edge caught in both orders"

# Four-state reset, bad cases
# A copy without the reset of a_read_enable must be caught on a read clock
# pin. Release 1.1's free macro clocks, judged as gated, must be caught on
# their initialization edge count, which shows that the count runs.
LP_FOUR_STATE_DIR := $(LP_BUILD)/dft/four_state
LP_KIT_SEQ := $(FOUR_STATE_KIT_SEQ)

$(LP_FOUR_STATE_DIR)/enable_mutant.f: $(LP_BUILD)/src.done tests/lp/rtl_mutant.py
	@mkdir -p $(@D)
	$(PYTHON) tests/lp/rtl_mutant.py enable_reset $(LP_FOUR_STATE_DIR)/enable_mutant $(LP_RTL_FILES)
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

# Locked bench with the macro monitor bound into it
# Every run checks each macro clock pin against its enable and the bank's
# pulse count. A collision run must also meet at least one same-word read and
# write, whose read data the monitor wants unknown.
LP_BENCH_DIR := $(LP_TEST_DIR)/bench
LP_BENCH_FILES := $(addprefix $(LP_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
LP_FINAL_NETLIST := $(LP_FLOW)/final/$(TOP).v
LP_MONITOR_FILES := tests/lp/macro_monitor.sv

$(LP_BENCH_DIR)/probes_rtl.sv: tests/lp/macro_probes.py
	@mkdir -p $(@D)
	$(PYTHON) tests/lp/macro_probes.py --out $@

$(LP_BENCH_DIR)/rtl.f: $(LP_BUILD)/src.done $(LP_BENCH_DIR)/probes_rtl.sv
	( echo $(LP_KIT_SEQ); for f in $(LP_RTL_FILES) $(LP_MODEL) $(LP_BENCH_FILES) $(LP_BENCH_DIR)/probes_rtl.sv \
	  $(LP_MONITOR_FILES); do echo $$f; done ) > $@

$(LP_BENCH_DIR)/no_h2.f: $(LP_BUILD)/src.done $(LP_BENCH_DIR)/probes_rtl.sv tests/lp/rtl_mutant.py
	$(PYTHON) tests/lp/rtl_mutant.py no_h2 $(LP_BENCH_DIR)/no_h2 $(LP_RTL_FILES)
	( echo $(LP_KIT_SEQ); for f in $(LP_RTL_FILES); do echo $(LP_BENCH_DIR)/no_h2/$$(basename $$f); done; \
	  for f in $(LP_MODEL) $(LP_BENCH_FILES) $(LP_BENCH_DIR)/probes_rtl.sv $(LP_MONITOR_FILES); do echo $$f; done ) > $@

# netlist_list NETLIST, NAME: kit models, stand-ins for the netlist's other
# cells, and probes named after the netlist's macros
netlist_list = mkdir -p $(LP_BENCH_DIR); \
  $(PYTHON) tests/scan/cell_aliases.py --kit $(SCAN_KIT) --skip dff.v --skip empty.v --netlist $(1) \
    --out $(LP_BENCH_DIR)/$(2)_aliases.v > /dev/null && \
  $(PYTHON) tests/lp/macro_probes.py --netlist $(1) --out $(LP_BENCH_DIR)/$(2)_probes.sv && \
  ( for f in $(SCAN_KIT_FILES) $(LP_BENCH_DIR)/$(2)_aliases.v $(LP_MODEL) $(1) $(LP_BENCH_FILES) \
    $(LP_BENCH_DIR)/$(2)_probes.sv $(LP_MONITOR_FILES); do echo $$f; done ) > $(LP_BENCH_DIR)/$(2).f

# monitored_run LIST, NAME, TEST: exit 0 only if the bench passes, its last
# line of its own being BENCH PASS, and the monitor finishes without a failure.
monitored_run = log=$(LP_BENCH_DIR)/$(2).log; start=$$(date +%s); \
  timeout 600 $(call sim_run,$(1),downy_vqm_tb,+test=$(3) +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; status=$$?; \
  last=$$(grep -v -e '^- ' -e '^MONITOR' $$log | tail -n 1); \
  summary=$$(grep '^MONITOR SUMMARY' $$log); \
  echo "$(2), $(3), $$(( $$(date +%s) - start )) s: exit $$status, $$last"; echo "$${summary:-no monitor summary}"; \
  grep -m 5 -e 'BENCH FAIL' -e 'MONITOR FAIL' $$log; \
  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log && \
  printf '%s\n' "$$summary" | grep -q ' 0 failures$$'

collided = grep -Eq '^MONITOR SUMMARY .* [1-9][0-9]* collisions' $(LP_BENCH_DIR)/$(1).log || \
  { echo "$(1): no same-word read and write met"; false; }

# Collisions: the hazard run at distances 1 to 6, on the RTL and netlists
.PHONY: lp-collision-rtl lp-collision lp-collision-selftest
lp-collision-rtl: $(LP_BENCH_DIR)/rtl.f
	@$(call monitored_run,$<,rtl_hazard,hazard) && $(call collided,rtl_hazard)

lp-collision: lp-collision-rtl $(LP_NETLIST) lp-finish
	@$(call netlist_list,$(LP_NETLIST),synth) && $(call monitored_run,$(LP_BENCH_DIR)/synth.f,synth_hazard,hazard) && \
	  $(call collided,synth_hazard)
	@$(call netlist_list,$(LP_FINAL_NETLIST),final) && $(call monitored_run,$(LP_BENCH_DIR)/final.f,final_hazard,hazard) && \
	  $(call collided,final_hazard)

# Without the H2 forward the younger op of a colliding pair takes the macro's
# unknown word, which the bench must report.
lp-collision-selftest: $(LP_BENCH_DIR)/no_h2.f
	@if $(call monitored_run,$<,no_h2_hazard,hazard); then echo "lp-collision-selftest: copy without H2 passed"; exit 1; fi
	@grep -q 'BENCH FAIL' $(LP_BENCH_DIR)/no_h2_hazard.log && grep -q '^MONITOR SUMMARY' $(LP_BENCH_DIR)/no_h2_hazard.log || \
	  { echo "lp-collision-selftest: FAIL, the copy without H2 did not end on the bench's own failure"; exit 1; }
	@echo "lp-collision-selftest: copy without H2 caught: $$(grep -m 1 'BENCH FAIL' $(LP_BENCH_DIR)/no_h2_hazard.log)"

# Macro clock pulses over the workload on the final netlist, with each pin's
# duty
.PHONY: lp-macro-clocks lp-macro-clocks-selftest
lp-macro-clocks: lp-finish
	@$(call netlist_list,$(LP_FINAL_NETLIST),final) && $(call monitored_run,$(LP_BENCH_DIR)/final.f,final_workload,workload) && \
	  grep '^MONITOR DUTY' $(LP_BENCH_DIR)/final_workload.log

# One read gate held open by its test input must be caught on that pin.
LP_OPEN_GATE := g_bank[2].u_bank.g_macro[1].u_sram.u_read_gate.u_icg

lp-macro-clocks-selftest: lp-finish
	@mkdir -p $(LP_BENCH_DIR)
	@$(PYTHON) tests/lp/tie_gate_pin.py --gate '$(LP_OPEN_GATE)' --pin SE --value "1'b1" $(LP_FINAL_NETLIST) $(LP_BENCH_DIR)/open_gate.v
	@if $(call netlist_list,$(LP_BENCH_DIR)/open_gate.v,open_gate) && \
	  $(call monitored_run,$(LP_BENCH_DIR)/open_gate.f,open_gate_workload,workload); then \
	  echo "lp-macro-clocks-selftest: open gate passed"; exit 1; fi
	@grep -q 'MONITOR FAIL at .*: bank 2 macro 1 rclk: 1 edges in a cycle with ren_in 0' $(LP_BENCH_DIR)/open_gate_workload.log || \
	  { echo "lp-macro-clocks-selftest: FAIL, the open gate was not caught on its pin"; exit 1; }
	@echo "lp-macro-clocks-selftest: open gate caught"

# Macro clock pins in scan shift
# The shift bench applies no reset, so a gated pin is unknown until the
# chains have flushed its enable register. Each pin must be known after the
# longest chain's length plus two shifts. A copy with one gate's enable tied
# to an unknown value must fail.
LP_SCAN_DIR := $(LP_BUILD)/dft/scan
LP_UNKNOWN_GATE := g_bank[5].u_bank.g_macro[0].u_sram.u_write_gate.u_icg

# scan_clock_check NETLIST, NAME: exit 0 only with every chain measured and
# every pin known
scan_clock_check = $(PYTHON) tests/lp/macro_probes.py --netlist $(1) --root scan_shift_tb.dut \
    --out $(LP_SCAN_DIR)/$(2)_probes.sv && \
  ( for f in $(SCAN_KIT_FILES) $(LP_SCAN_DIR)/cell_aliases.v $(LP_MODEL) $(1) tests/scan/scan_shift_tb.sv \
    $(LP_SCAN_DIR)/$(2)_probes.sv tests/lp/scan_macro_clocks.sv; do echo $$f; done ) > $(LP_SCAN_DIR)/$(2).f && \
  { timeout 900 $(call sim_run,$(LP_SCAN_DIR)/$(2).f,scan_shift_tb,$$(cat $(LP_SCAN_DIR)/lengths.args)) \
    > $(LP_SCAN_DIR)/$(2).log 2>&1; status=$$?; \
  grep -E "SCAN (SUMMARY|FAIL|MACRO CLOCKS)" $(LP_SCAN_DIR)/$(2).log | head -n 8; \
  [ $$status -eq 0 ] && grep -q "SCAN SUMMARY 16 chains, 0 failed" $(LP_SCAN_DIR)/$(2).log && \
  grep -q "^SCAN MACRO CLOCKS PASS" $(LP_SCAN_DIR)/$(2).log; }

.PHONY: lp-scan-macro-clocks lp-scan-macro-clocks-selftest
lp-scan-macro-clocks: lp-scan-shift
	@start=$$(date +%s); $(call scan_clock_check,$(LP_FINAL_NETLIST),macro_clocks); status=$$?; \
	echo "lp-scan-macro-clocks: $$(( $$(date +%s) - start )) s"; exit $$status

lp-scan-macro-clocks-selftest: lp-scan-shift
	@$(PYTHON) tests/lp/tie_gate_pin.py --gate '$(LP_UNKNOWN_GATE)' --pin ENA --value "1'bx" \
	  $(LP_FINAL_NETLIST) $(LP_SCAN_DIR)/unknown_gate.v
	@if $(call scan_clock_check,$(LP_SCAN_DIR)/unknown_gate.v,unknown_gate); then \
	  echo "lp-scan-macro-clocks-selftest: unknown enable passed"; exit 1; fi
	@grep -q "SCAN MACRO CLOCKS FAIL after [0-9]* shifts (clock high): bank 5 macro 0 rclk 0 wclk x" $(LP_SCAN_DIR)/unknown_gate.log || \
	  { echo "lp-scan-macro-clocks-selftest: FAIL, the unknown enable was not caught on its pin"; exit 1; }
	@echo "lp-scan-macro-clocks-selftest: unknown enable caught"

# Sign-off runs every test above. The RTL ones take seconds and need no
# layout, so CI can run them too.
LP_TEST_CHECKS := lp-macro-model lp-macro-model-selftest lp-four-state-selftest lp-collision lp-collision-selftest \
  lp-macro-clocks lp-macro-clocks-selftest lp-scan-macro-clocks lp-scan-macro-clocks-selftest
# The collision run on release 1.3's RTL fails on the hazard run's record-order
# check (tb/pending), so it runs in make signoff only, through lp-collision,
# and release 2.0's RTL takes its place in CI (rect-collision-rtl).
LP_RTL_CHECKS := lp-macro-model lp-macro-model-selftest lp-four-state lp-four-state-selftest
LP_OWN_CHECKS += $(LP_TEST_CHECKS)
