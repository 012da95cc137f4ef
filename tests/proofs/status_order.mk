# Record order of the status merge: a bank's reply against its own records

ORDER_PROOF_DIR := $(PROOF_DIR)/status_order
ORDER_PROOF_TASKS := banks8 banks4
ORDER_REFUTE_TASKS := refute8 refute4

# order_proof_prepare FOLDER, PACKAGE_AND_GATE, STATUS: a fresh run folder
# with the job, the clock gate model and the list of sources, checker last
define order_proof_prepare
rm -rf $(1) && mkdir -p $(1)
cp tests/proofs/status_order.sby tests/proofs/icg_latch.v $(1)/
realpath $(2) $(3) tests/proofs/status_order_check.sv > $(1)/files.f
endef

# order_proof_run FOLDER, TASKS: run the tasks, each exit code in FOLDER/TASK.exit
order_proof_run = cd $(1) && for task in $(2); do \
	  timeout $(PROOF_WALL_S) sby -f status_order.sby $$task > $$task.log 2>&1; echo $$? > $$task.exit; \
	done

# order_proof_expect FOLDER, TARGET, EXIT, STATUS, LOG_PATTERN, PASS_TEXT, FAIL_TEXT, TASKS
define order_proof_expect
folder=$(1); failed=0; \
for task in $(8); do \
  grep "summary:\|DONE" $$folder/$$task.log; \
  if [ "$$(cat $$folder/$$task.exit)" = $(3) ] && grep -q "^$(4) " $$folder/status_order_$$task/status && \
     grep -q "$(5)" $$folder/$$task.log; then \
    echo "$(2) $$task: $(6)"; \
  else \
    echo "$(2) $$task: FAIL, $(7) (exit $$(cat $$folder/$$task.exit), $$folder/$$task.log)"; failed=1; \
  fi; \
done; exit $$failed
endef

# Both targets depend on rect-source, not on its src.done, because this file
# is read before rect/rect.mk names that folder.

# The mended copy of release 2.0 for 8 and 4 banks, with the checker's
# invariants compiled in. Only a proof by induction passes: a counterexample,
# an undecided proof, a time-out or an error fails.
.PHONY: proof-status-order proof-status-order-selftest
proof-status-order: rect-source
	@$(call order_proof_prepare,$(ORDER_PROOF_DIR)/mended,$(RECT_SRC)/rtl/vqm_pkg.sv $(RECT_SRC)/rtl/vqm_clock_gate.sv,$(RECT_SRC)/rtl/vqm_status.sv)
	@$(call order_proof_run,$(ORDER_PROOF_DIR)/mended,$(ORDER_PROOF_TASKS))
	@$(call order_proof_expect,$(ORDER_PROOF_DIR)/mended,proof-status-order,0,PASS,successful proof by k-induction,proved,not proved,$(ORDER_PROOF_TASKS))

# The unmended module of releases 1.0.1 to 1.4, and the mended one with the
# offered reply's priority taken off the output round robin, must each end in
# a counterexample on an order assertion for both bank counts. These runs
# leave the invariants out, because the unmended module lacks the registers
# that they read and because on a bad input they would fail first.
proof-status-order-selftest: rect-source
	@$(call order_proof_prepare,$(ORDER_PROOF_DIR)/unmended,rtl/vqm_pkg.sv rtl/vqm_clock_gate.sv,rtl/vqm_status.sv)
	@$(call order_proof_run,$(ORDER_PROOF_DIR)/unmended,$(ORDER_REFUTE_TASKS))
	@rm -rf $(ORDER_PROOF_DIR)/mutant_rtl
	@python3 tests/proofs/drop_reply_priority.py $(ORDER_PROOF_DIR)/mutant_rtl $(RECT_SRC)/rtl/vqm_status.sv
	@$(call order_proof_prepare,$(ORDER_PROOF_DIR)/mutant,$(RECT_SRC)/rtl/vqm_pkg.sv $(RECT_SRC)/rtl/vqm_clock_gate.sv,$(ORDER_PROOF_DIR)/mutant_rtl/vqm_status.sv)
	@$(call order_proof_run,$(ORDER_PROOF_DIR)/mutant,$(ORDER_REFUTE_TASKS))
	@failed=0; \
	( $(call order_proof_expect,$(ORDER_PROOF_DIR)/unmended,proof-status-order-selftest unmended,2,FAIL,failed assertion status_order_check\.order_,refuted,not refuted on an order assertion,$(ORDER_REFUTE_TASKS)) ) || failed=1; \
	( $(call order_proof_expect,$(ORDER_PROOF_DIR)/mutant,proof-status-order-selftest mutant,2,FAIL,failed assertion status_order_check\.order_,refuted,not refuted on an order assertion,$(ORDER_REFUTE_TASKS)) ) || failed=1; \
	exit $$failed
