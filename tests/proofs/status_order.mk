# Record order of the status merge: a bank's reply against its own records

STATUS_ORDER_DIR := $(PROOF_DIR)/status_order
STATUS_ORDER_PROOF_TASKS := banks8 banks4
STATUS_ORDER_REFUTE_TASKS := refute8 refute4

# status_order_prepare FOLDER, PACKAGE_AND_GATE, STATUS: a fresh run folder
# with the job, the clock gate model and the list of sources, checker last
define status_order_prepare
rm -rf $(1) && mkdir -p $(1)
cp tests/proofs/status_order.sby tests/proofs/icg_latch.v $(1)/
realpath $(2) $(3) tests/proofs/status_order_check.sv > $(1)/files.f
endef

# status_order_run FOLDER, TASKS: run the tasks, each exit code in FOLDER/TASK.exit
status_order_run = cd $(1) && for task in $(2); do \
	  timeout $(PROOF_WALL_S) sby -f status_order.sby $$task > $$task.log 2>&1; echo $$? > $$task.exit; \
	done

# status_order_expect FOLDER, TARGET, EXIT, STATUS, LOG_PATTERN, PASS_TEXT, FAIL_TEXT, TASKS
define status_order_expect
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
	@$(call status_order_prepare,$(STATUS_ORDER_DIR)/mended,$(RECT_SRC)/rtl/vqm_pkg.sv $(RECT_SRC)/rtl/vqm_clock_gate.sv,$(RECT_SRC)/rtl/vqm_status.sv)
	@$(call status_order_run,$(STATUS_ORDER_DIR)/mended,$(STATUS_ORDER_PROOF_TASKS))
	@$(call status_order_expect,$(STATUS_ORDER_DIR)/mended,proof-status-order,0,PASS,successful proof by k-induction,proved,not proved,$(STATUS_ORDER_PROOF_TASKS))

# The unmended module of releases 1.0.1 to 1.4, and the mended one with the
# offered reply's priority taken off the output round robin, must each end in
# a counterexample on an order assertion for both bank counts. These runs
# leave the invariants out, because the unmended module lacks the registers
# that they read and because on a bad input they would fail first.
proof-status-order-selftest: rect-source
	@$(call status_order_prepare,$(STATUS_ORDER_DIR)/unmended,rtl/vqm_pkg.sv rtl/vqm_clock_gate.sv,rtl/vqm_status.sv)
	@$(call status_order_run,$(STATUS_ORDER_DIR)/unmended,$(STATUS_ORDER_REFUTE_TASKS))
	@rm -rf $(STATUS_ORDER_DIR)/mutant_rtl
	@python3 tests/proofs/drop_reply_priority.py $(STATUS_ORDER_DIR)/mutant_rtl $(RECT_SRC)/rtl/vqm_status.sv
	@$(call status_order_prepare,$(STATUS_ORDER_DIR)/mutant,$(RECT_SRC)/rtl/vqm_pkg.sv $(RECT_SRC)/rtl/vqm_clock_gate.sv,$(STATUS_ORDER_DIR)/mutant_rtl/vqm_status.sv)
	@$(call status_order_run,$(STATUS_ORDER_DIR)/mutant,$(STATUS_ORDER_REFUTE_TASKS))
	@failed=0; \
	( $(call status_order_expect,$(STATUS_ORDER_DIR)/unmended,proof-status-order-selftest unmended,2,FAIL,failed assertion status_order_check\.order_,refuted,not refuted on an order assertion,$(STATUS_ORDER_REFUTE_TASKS)) ) || failed=1; \
	( $(call status_order_expect,$(STATUS_ORDER_DIR)/mutant,proof-status-order-selftest mutant,2,FAIL,failed assertion status_order_check\.order_,refuted,not refuted on an order assertion,$(STATUS_ORDER_REFUTE_TASKS)) ) || failed=1; \
	exit $$failed
