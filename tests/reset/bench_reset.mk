# The bench's reset runs over many seeds, and their bad case (issue 24)
#
# reset_core and reset_both of release 1.1's bench (the locked bench patched
# by BENCH_RESET_PATCH, eco/bench.patch unless named) run on release 1.1's and
# release 1.3's RTL, on BENCH_RESET_SEEDS in Verilator and on
# BENCH_RESET_FOUR_SEEDS in the four-state simulator. Every run is judged as
# the bench judges it, and the target fails if any seed fails. The bench is
# patched into a copy of its own, so that another patch, such as the one
# before issue 24's mend, can be swept without touching build/eco.

BENCH_RESET_DIR ?= $(BUILD)/bench_reset
BENCH_RESET_PATCH ?= eco/bench.patch
BENCH_RESET_RUNS ?= reset_core reset_both
BENCH_RESET_SEEDS ?= $(shell seq 1 150)
BENCH_RESET_FOUR_SEEDS ?= $(shell seq 1 15)
# Verilator runs in parallel, one thread each; the simulator runs one at a
# time on SIM_THREADS
BENCH_RESET_JOBS ?= 4

BENCH_RESET_SRC := $(BENCH_RESET_DIR)/src
BENCH_RESET_BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RESET_TB_FILES := $(addprefix $(BENCH_RESET_SRC)/,$(BENCH_RESET_BENCH_FILES))
# RTL by name: eco is release 1.1, lp release 1.3
BENCH_RESET_RTL_eco = $(ECO_RTL_FILES)
BENCH_RESET_RTL_lp = $(LP_RTL_FILES)
BENCH_RESET_NAME_eco := release 1.1
BENCH_RESET_NAME_lp := release 1.3

$(BENCH_RESET_DIR)/src.done: $(BENCH_RESET_BENCH_FILES) $(BENCH_RESET_PATCH)
	rm -rf $(BENCH_RESET_SRC)
	mkdir -p $(BENCH_RESET_SRC)
	tar cf - $(BENCH_RESET_BENCH_FILES) | tar xf - -C $(BENCH_RESET_SRC)
	$(call apply_patches,$(BENCH_RESET_SRC),$(BENCH_RESET_PATCH))
	touch $@

$(BENCH_RESET_TB_FILES): $(BENCH_RESET_DIR)/src.done

$(BENCH_RESET_DIR)/eco/obj/Vdowny_vqm_tb: $(ECO_BUILD)/src.done
$(BENCH_RESET_DIR)/lp/obj/Vdowny_vqm_tb: $(LP_BUILD)/src.done
$(BENCH_RESET_DIR)/%/obj/Vdowny_vqm_tb: $(BENCH_RESET_DIR)/src.done $(BENCH_MACROS) $(BENCH_DIR)/icg_model.sv
	@mkdir -p $(@D)
	$(ECO_VERILATOR) -Mdir $(@D) $(BENCH_RESET_RTL_$*) $(BENCH_RESET_TB_FILES) > $(BENCH_RESET_DIR)/$*/build.log 2>&1 || \
	  { tail -30 $(BENCH_RESET_DIR)/$*/build.log; exit 1; }

$(BENCH_RESET_DIR)/eco/four.f: $(ECO_BUILD)/src.done
$(BENCH_RESET_DIR)/lp/four.f: $(LP_BUILD)/src.done
$(BENCH_RESET_DIR)/%/four.f: $(BENCH_RESET_DIR)/src.done
	@mkdir -p $(@D)
	( echo $(FOUR_STATE_KIT_SEQ); for f in $(BENCH_RESET_RTL_$*) $(BENCH_MACROS) $(BENCH_RESET_TB_FILES); do echo $$f; done ) > $@

# bench_reset_judge LOG, STATUS: exit 0 when the run exited 0, its last line of
# its own is BENCH PASS and no line says BENCH FAIL
bench_reset_judge = [ "$$(cat $(2))" = 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && \
  ! grep -q 'BENCH FAIL' $(1)

# bench_reset_tally RTL, RUN, SIMULATOR, SEEDS: one line with the count and the
# seeds that failed, appended to the tally file; exit 1 if any failed
bench_reset_tally = dir=$(BENCH_RESET_DIR)/$(1)/$(3); passed=0; bad=""; total=0; \
  for seed in $(4); do total=$$((total + 1)); \
    if $(call bench_reset_judge,$$dir/$(2)_$$seed.log,$$dir/$(2)_$$seed.status); then passed=$$((passed + 1)); \
    else bad="$$bad $$seed"; fi; \
  done; \
  line=$$(printf '%-12s %-11s %-10s %3d of %3d seeds pass' "$(BENCH_RESET_NAME_$(1))" "$(2)" "$(3)" $$passed $$total); \
  if [ -n "$$bad" ]; then line="$$line; failing seeds:$$bad"; fi; \
  echo "$$line" | tee -a $(BENCH_RESET_DIR)/tally.txt; [ -z "$$bad" ]

# bench_reset_verilator RTL, RUN: every seed, BENCH_RESET_JOBS at a time
bench_reset_verilator = mkdir -p $(BENCH_RESET_DIR)/$(1)/verilator; \
  printf '%s\n' $(BENCH_RESET_SEEDS) | xargs -P $(BENCH_RESET_JOBS) -I SEED sh -c \
    'timeout 300 $(BENCH_RESET_DIR)/$(1)/obj/Vdowny_vqm_tb +test=$(2) $(call bench_seed_args,SEED) \
       +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_RESET_DIR)/$(1)/verilator/$(2)_SEED.log 2>&1 < /dev/null; \
     echo $$? > $(BENCH_RESET_DIR)/$(1)/verilator/$(2)_SEED.status'; \
  $(call bench_reset_tally,$(1),$(2),verilator,$(BENCH_RESET_SEEDS))

# bench_reset_four RTL, RUN: every seed in the four-state simulator, in turn
bench_reset_four = mkdir -p $(BENCH_RESET_DIR)/$(1)/four_state; \
  for seed in $(BENCH_RESET_FOUR_SEEDS); do \
    log=$(BENCH_RESET_DIR)/$(1)/four_state/$(2)_$$seed; \
    timeout 300 $(call sim_run,$(BENCH_RESET_DIR)/$(1)/four.f,downy_vqm_tb,+test=$(2) +seed=$$seed \
      +period_ns=$(BENCH_PERIOD_NS)) > $$log.log 2>&1 < /dev/null; echo $$? > $$log.status; \
  done; \
  $(call bench_reset_tally,$(1),$(2),four_state,$(BENCH_RESET_FOUR_SEEDS))

.PHONY: bench-reset-seeds bench-reset-selftest
bench-reset-seeds: $(BENCH_RESET_DIR)/eco/obj/Vdowny_vqm_tb $(BENCH_RESET_DIR)/lp/obj/Vdowny_vqm_tb \
  $(BENCH_RESET_DIR)/eco/four.f $(BENCH_RESET_DIR)/lp/four.f
	@rm -f $(BENCH_RESET_DIR)/tally.txt
	@start=$$(date +%s); failed=0; \
	$(foreach rtl,eco lp,$(foreach run,$(BENCH_RESET_RUNS),\
	  { $(call bench_reset_verilator,$(rtl),$(run)); } || failed=1; \
	  { $(call bench_reset_four,$(rtl),$(run)); } || failed=1;)) \
	echo "bench-reset-seeds: $$(( $$(date +%s) - start )) s, bench patch $(BENCH_RESET_PATCH), tallies in $(BENCH_RESET_DIR)/tally.txt"; \
	exit $$failed

# Bad case: a copy of release 1.1's RTL that keeps a full candidate slot across
# a core reset and so requests, after the reset, a VOQ that is not eligible.
# The shipped bench's reset_core run, on its locked seed in the four-state
# simulator, must pass on the RTL and fail on the copy, with its first failure
# on that request.
BENCH_RESET_BAD := $(BENCH_RESET_DIR)/keep_slot
BENCH_RESET_EXPECTED := request for VOQ 0x[0-9a-f]{3}, which was never eligible since its last grant

$(BENCH_RESET_BAD).f: $(ECO_BUILD)/src.done tests/reset/keep_slot.py
	@mkdir -p $(@D)
	$(PYTHON) tests/reset/keep_slot.py $(BENCH_RESET_BAD) $(ECO_RTL_FILES)
	( echo $(FOUR_STATE_KIT_SEQ); for f in $(ECO_RTL_FILES); do echo $(BENCH_RESET_BAD)/$$(basename $$f); done; \
	  for f in $(BENCH_MACROS) $(ECO_TB_FILES); do echo $$f; done ) > $@

$(BENCH_RESET_DIR)/good.f: $(ECO_BUILD)/src.done
	@mkdir -p $(@D)
	( echo $(FOUR_STATE_KIT_SEQ); for f in $(ECO_RTL_FILES) $(BENCH_MACROS) $(ECO_TB_FILES); do echo $$f; done ) > $@

bench-reset-selftest: $(BENCH_RESET_DIR)/good.f $(BENCH_RESET_BAD).f
	@log=$(BENCH_RESET_DIR)/good_reset_core; \
	timeout 300 $(call sim_run,$(BENCH_RESET_DIR)/good.f,downy_vqm_tb,+test=reset_core +seed=11 +period_ns=$(BENCH_PERIOD_NS)) \
	  > $$log.log 2>&1 < /dev/null; echo $$? > $$log.status; \
	if $(call bench_reset_judge,$$log.log,$$log.status); then echo "bench-reset-selftest: release 1.1's RTL passes reset_core"; \
	else echo "bench-reset-selftest: FAIL, release 1.1's RTL fails reset_core: $$(grep -m 1 'BENCH FAIL' $$log.log)"; exit 1; fi
	@log=$(BENCH_RESET_DIR)/keep_slot_reset_core; \
	timeout 300 $(call sim_run,$(BENCH_RESET_BAD).f,downy_vqm_tb,+test=reset_core +seed=11 +period_ns=$(BENCH_PERIOD_NS)) \
	  > $$log.log 2>&1 < /dev/null; status=$$?; \
	last=$$(grep -v '^- ' $$log.log | tail -n 1); first=$$(grep -m 1 'BENCH FAIL' $$log.log); \
	if [ $$status -eq 0 ] && [ "$${last#BENCH FAIL}" != "$$last" ] && printf '%s\n' "$$first" | grep -Eq '$(BENCH_RESET_EXPECTED)'; then \
	  echo "bench-reset-selftest: copy that keeps its slot across a core reset caught: $$first"; \
	else echo "bench-reset-selftest: FAIL, copy not caught on its request (exit $$status, last line: $$last, first failure: $${first:-none})"; exit 1; fi
