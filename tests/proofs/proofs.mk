# Formal proofs in SymbiYosys, with their checks on broken copies of the RTL

PROOF_DIR := $(BUILD)/proofs
PROOF_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PROOF_WALL_S ?= 900

# proof_prepare FOLDER, RTL: a fresh run folder with the job, the cell and
# macro boxes and the list of sources, checker last. The banks are cut, so
# the macro needs only its ports; its model keeps times in realtime
# variables, which the proof's reader does not take.
define proof_prepare
rm -rf $(1) && mkdir -p $(1)
cp tests/proofs/fab_flush.sby tests/proofs/cell_boxes.v $(1)/
realpath $(2) tests/proofs/fab_flush_check.sv > $(1)/files.f
endef

# proof_run FOLDER: run the job and leave its exit code in FOLDER/exit
proof_run = cd $(1) && { timeout $(PROOF_WALL_S) sby -f fab_flush.sby > sby.log 2>&1; echo $$? > exit; }

# With the ~fab_flush term of the request manager's req_valid stuck at 1, the
# request FIFO takes the same writes. Only a proof by induction passes: a
# counterexample, an undecided induction, a time-out or an error fails.
.PHONY: proof-fab-flush proof-fab-flush-selftest
proof-fab-flush:
	@$(call proof_prepare,$(PROOF_DIR)/fab_flush/design,$(PROOF_RTL))
	@$(call proof_run,$(PROOF_DIR)/fab_flush/design)
	@folder=$(PROOF_DIR)/fab_flush/design; grep "summary:\|DONE" $$folder/sby.log; \
	if [ "$$(cat $$folder/exit)" = 0 ] && grep -q "^PASS " $$folder/fab_flush/status && \
	   grep -q "successful proof by k-induction" $$folder/sby.log; then \
	  echo "proof-fab-flush: proved"; \
	else \
	  echo "proof-fab-flush: FAIL, not proved (exit $$(cat $$folder/exit), $$folder/sby.log)"; exit 1; \
	fi

# The same job on a copy whose fabric hold no longer resets the core FIFO
# halves must end in a counterexample on the checker's assertion.
proof-fab-flush-selftest:
	@rm -rf $(PROOF_DIR)/fab_flush/broken_rtl
	@python3 tests/proofs/drop_fifo_hold.py $(PROOF_DIR)/fab_flush/broken_rtl $(PROOF_RTL)
	@$(call proof_prepare,$(PROOF_DIR)/fab_flush/broken,$(addprefix $(PROOF_DIR)/fab_flush/broken_rtl/,$(notdir $(PROOF_RTL))))
	@$(call proof_run,$(PROOF_DIR)/fab_flush/broken)
	@folder=$(PROOF_DIR)/fab_flush/broken; grep "summary:\|DONE" $$folder/sby.log; \
	if [ "$$(cat $$folder/exit)" = 2 ] && grep -q "^FAIL " $$folder/fab_flush/status && \
	   grep -q "failed assertion .*fab_flush_check" $$folder/sby.log; then \
	  echo "proof-fab-flush-selftest: broken copy refuted"; \
	else \
	  echo "proof-fab-flush-selftest: FAIL, the broken copy was not refuted (exit $$(cat $$folder/exit))"; exit 1; \
	fi
