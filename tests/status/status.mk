# Unit testbench of the status merge's record and reply order
#
# status-order-sim runs release 2.0's status merge at 8 and 4 banks on a few
# seeds with random load and stat_ready, and once each with every bank
# saturated and stat_ready high. status-order-sim-selftest runs the same bench
# on the merge of releases 1.0.1 to 1.4, which breaks the order, and on copies
# of release 2.0's merge with one fault each, and every run must fail on an
# order check.

STATUS_ORDER_DIR := $(BUILD)/status_order
STATUS_ORDER_TB := tests/status/status_order_tb.sv
STATUS_ORDER_COMMON := rtl/vqm_pkg.sv rtl/vqm_clock_gate.sv
STATUS_ORDER_BANKS := 8 4
STATUS_ORDER_SEEDS ?= 1 2 3 4
STATUS_ORDER_CYCLES ?= 500000
STATUS_ORDER_TIMEOUT ?= 120
STATUS_ORDER_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top status_order_tb

# Faults of tests/status/status_mutant.py, each with the bank count that it runs at
STATUS_ORDER_FAULTS := no_priority:8 queue_not_reset:4
status_order_name = $(word 1,$(subst :, ,$(1)))
status_order_banks = $(word 2,$(subst :, ,$(1)))

# status_order_build NAME, BANKS, SOURCE: the bench binary for one status merge
define status_order_build
$(STATUS_ORDER_DIR)/$(1)/$(2)/Vstatus_order_tb: $(3) $(STATUS_ORDER_TB) $(STATUS_ORDER_COMMON)
	@mkdir -p $$(@D)
	$(STATUS_ORDER_VERILATOR) -GNUM_BANKS=$(2) -Mdir $$(@D) $(STATUS_ORDER_COMMON) $(3) $(STATUS_ORDER_TB) \
	  > $$(@D)/build.log 2>&1 || { tail -30 $$(@D)/build.log; exit 1; }
endef

$(foreach banks,$(STATUS_ORDER_BANKS),$(eval $(call status_order_build,rect,$(banks),$(RECT_SRC)/rtl/vqm_status.sv)))
$(foreach banks,$(STATUS_ORDER_BANKS),$(eval $(call status_order_build,base,$(banks),rtl/vqm_status.sv)))
$(foreach fault,$(STATUS_ORDER_FAULTS),$(eval $(call status_order_build,$(call status_order_name,$(fault)),$(call \
  status_order_banks,$(fault)),$(STATUS_ORDER_DIR)/$(call status_order_name,$(fault))/vqm_status.sv)))

$(RECT_SRC)/rtl/vqm_status.sv: $(RECT_BUILD)/src.done

$(STATUS_ORDER_DIR)/%/vqm_status.sv: $(RECT_BUILD)/src.done tests/status/status_mutant.py scripts/rtl_copy.py
	$(PYTHON) tests/status/status_mutant.py $* $(@D) $(RECT_SRC)/rtl/vqm_status.sv

# status_order_run NAME, BANKS, RUN, PLUSARGS: one run into its log, with its exit status after it
status_order_run = log=$(STATUS_ORDER_DIR)/$(1)/$(2)/$(3).log; \
  timeout $(STATUS_ORDER_TIMEOUT) $(STATUS_ORDER_DIR)/$(1)/$(2)/Vstatus_order_tb $(4) +cycles=$(STATUS_ORDER_CYCLES) \
    > $$log 2>&1 < /dev/null; status=$$?; \
  last=$$(grep -v '^- ' $$log | tail -n 1); first=$$(grep -m 1 'BENCH FAIL' $$log)

# A run passes on exit 0 with BENCH PASS as its last line of its own and no
# BENCH FAIL. A time-out or crash fails it.
.PHONY: status-order-sim status-order-sim-selftest
status-order-sim: $(foreach banks,$(STATUS_ORDER_BANKS),$(STATUS_ORDER_DIR)/rect/$(banks)/Vstatus_order_tb)
	@start=$$(date +%s); failed=0; \
	for banks in $(STATUS_ORDER_BANKS); do \
	  for run in $(STATUS_ORDER_SEEDS) saturated; do \
	    if [ $$run = saturated ]; then args="+seed=1 +saturate"; else args="+seed=$$run"; fi; \
	    $(call status_order_run,rect,$$banks,$$run,$$args); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$first" ]; then \
	      echo "pass: $$(grep -m 1 '^status_order_tb:' $$log)"; \
	    else \
	      echo "FAIL: $$banks banks, $$args (exit $$status, last line: $$last, first failure: $${first:-none})"; failed=1; \
	    fi; \
	  done; \
	done; \
	echo "status-order-sim: $$(( $$(date +%s) - start )) s of runs"; exit $$failed

# Each run must end in its first failure, on an order check, with exit 0. A
# pass, a crash, a time-out or another failure fails this target.
STATUS_ORDER_SELFTEST := base:8 base:4 $(STATUS_ORDER_FAULTS)

status-order-sim-selftest: $(foreach case,$(STATUS_ORDER_SELFTEST),$(STATUS_ORDER_DIR)/$(call \
  status_order_name,$(case))/$(call status_order_banks,$(case))/Vstatus_order_tb)
	@start=$$(date +%s); failed=0; \
	for case in $(STATUS_ORDER_SELFTEST); do \
	  name=$${case%%:*}; banks=$${case#*:}; \
	  $(call status_order_run,$$name,$$banks,selftest,+seed=1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "$$first" ] && printf '%s\n' "$$first" | grep -q '^BENCH FAIL: cycle [0-9]*: order: '; then \
	    echo "$$name at $$banks banks refused: $${first#BENCH FAIL: }"; \
	  else \
	    echo "$$name at $$banks banks NOT REFUSED on an order check (exit $$status, last line: $$last, first failure: $${first:-none})"; \
	    failed=1; \
	  fi; \
	done; \
	echo "status-order-sim-selftest: $$(( $$(date +%s) - start )) s of runs"; exit $$failed
