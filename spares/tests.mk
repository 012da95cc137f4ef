# Release 1.3's tests on the final netlist of release 1.3.1

# The recipes are release 1.3's, run on this layout's netlist in folders of
# its own.
SPARES_TEST_DIR := $(SPARES_BUILD)/tests
SPARES_FINAL_NETLIST := $(SPARES_FINAL)/$(TOP).v

# Macro clock pulses over the workload, with each pin's duty, and one read
# gate held open that must be caught on its pin
.PHONY: spares-macro-clocks spares-macro-clocks-selftest
spares-macro-clocks spares-macro-clocks-selftest: LP_BENCH_DIR = $(SPARES_TEST_DIR)/bench
spares-macro-clocks: spares-finish
	@$(call netlist_list,$(SPARES_FINAL_NETLIST),final) && $(call monitored_run,$(LP_BENCH_DIR)/final.f,final_workload,workload) && \
	  grep '^MONITOR DUTY' $(LP_BENCH_DIR)/final_workload.log

spares-macro-clocks-selftest: spares-finish
	@mkdir -p $(LP_BENCH_DIR)
	@$(PYTHON) tests/lp/tie_gate_pin.py --gate '$(LP_OPEN_GATE)' --pin SE --value "1'b1" $(SPARES_FINAL_NETLIST) $(LP_BENCH_DIR)/open_gate.v
	@if $(call netlist_list,$(LP_BENCH_DIR)/open_gate.v,open_gate) && \
	  $(call monitored_run,$(LP_BENCH_DIR)/open_gate.f,open_gate_workload,workload); then \
	  echo "spares-macro-clocks-selftest: open gate passed"; exit 1; fi
	@grep -q 'MONITOR FAIL at .*: bank 2 macro 1 rclk: 1 edges in a cycle with ren_in 0' $(LP_BENCH_DIR)/open_gate_workload.log || \
	  { echo "spares-macro-clocks-selftest: FAIL, the open gate was not caught on its pin"; exit 1; }
	@echo "spares-macro-clocks-selftest: open gate caught"

# Macro clock pins in scan shift, known after the longest chain plus two
# shifts, and a copy with one gate's enable unknown that must fail
.PHONY: spares-scan-macro-clocks spares-scan-macro-clocks-selftest
spares-scan-macro-clocks spares-scan-macro-clocks-selftest: LP_SCAN_DIR = $(SPARES_BUILD)/dft/scan
spares-scan-macro-clocks: spares-scan-shift
	@start=$$(date +%s); $(call scan_clock_check,$(SPARES_FINAL_NETLIST),macro_clocks); status=$$?; \
	echo "spares-scan-macro-clocks: $$(( $$(date +%s) - start )) s"; exit $$status

spares-scan-macro-clocks-selftest: spares-scan-shift
	@$(PYTHON) tests/lp/tie_gate_pin.py --gate '$(LP_UNKNOWN_GATE)' --pin ENA --value "1'bx" \
	  $(SPARES_FINAL_NETLIST) $(LP_SCAN_DIR)/unknown_gate.v
	@if $(call scan_clock_check,$(LP_SCAN_DIR)/unknown_gate.v,unknown_gate); then \
	  echo "spares-scan-macro-clocks-selftest: unknown enable passed"; exit 1; fi
	@grep -q "SCAN MACRO CLOCKS FAIL after [0-9]* shifts (clock high): bank 5 macro 0 rclk 0 wclk x" $(LP_SCAN_DIR)/unknown_gate.log || \
	  { echo "spares-scan-macro-clocks-selftest: FAIL, the unknown enable was not caught on its pin"; exit 1; }
	@echo "spares-scan-macro-clocks-selftest: unknown enable caught"

SPARES_OWN_CHECKS += spares-macro-clocks spares-macro-clocks-selftest spares-scan-macro-clocks spares-scan-macro-clocks-selftest

# Every own check of this layout, one after the other
.PHONY: spares-own-tests
spares-own-tests:
	scripts/run_tests.sh $(SPARES_OWN_CHECKS)
