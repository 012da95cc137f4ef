# Unit testbench of the status merge's record and reply order
#
# status-order-sim runs release 2.0's status merge at 8 and 4 banks on a few
# seeds with random load and stat_ready, and once each with every bank
# saturated and stat_ready high.

STATUS_ORDER_DIR := $(BUILD)/status_order
STATUS_ORDER_TB := tests/status/status_order_tb.sv
STATUS_ORDER_COMMON := rtl/vqm_pkg.sv rtl/vqm_clock_gate.sv
STATUS_ORDER_BANKS := 8 4
STATUS_ORDER_SEEDS ?= 1 2 3 4
STATUS_ORDER_CYCLES ?= 500000
STATUS_ORDER_TIMEOUT ?= 120
STATUS_ORDER_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top status_order_tb

# status_order_build NAME, BANKS, SOURCE: the bench binary for one status merge
define status_order_build
$(STATUS_ORDER_DIR)/$(1)/$(2)/Vstatus_order_tb: $(3) $(STATUS_ORDER_TB) $(STATUS_ORDER_COMMON)
	@mkdir -p $$(@D)
	$(STATUS_ORDER_VERILATOR) -GNUM_BANKS=$(2) -Mdir $$(@D) $(STATUS_ORDER_COMMON) $(3) $(STATUS_ORDER_TB) \
	  > $$(@D)/build.log 2>&1 || { tail -30 $$(@D)/build.log; exit 1; }
endef

$(foreach banks,$(STATUS_ORDER_BANKS),$(eval $(call status_order_build,rect,$(banks),$(RECT_SRC)/rtl/vqm_status.sv)))
$(RECT_SRC)/rtl/vqm_status.sv: $(RECT_BUILD)/src.done

# status_order_run NAME, BANKS, RUN, PLUSARGS: one run into its log, with its exit status after it
status_order_run = log=$(STATUS_ORDER_DIR)/$(1)/$(2)/$(3).log; \
  timeout $(STATUS_ORDER_TIMEOUT) $(STATUS_ORDER_DIR)/$(1)/$(2)/Vstatus_order_tb $(4) +cycles=$(STATUS_ORDER_CYCLES) \
    > $$log 2>&1 < /dev/null; status=$$?; \
  last=$$(grep -v '^- ' $$log | tail -n 1); first=$$(grep -m 1 'BENCH FAIL' $$log)

# A run passes on exit 0 with BENCH PASS as its last line of its own and no
# BENCH FAIL. A time-out or crash fails it.
.PHONY: status-order-sim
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
