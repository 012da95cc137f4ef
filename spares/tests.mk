# Release 1.3's tests on the final netlist of a layout of release 1.3's
# family: $(1) the targets' prefix, $(2) the layout's variables' prefix

# The recipes are release 1.3's, run on this layout's netlist in folders of
# its own.
define final_netlist_tests
$(2)_TEST_DIR := $$($(2)_BUILD)/tests
$(2)_FINAL_NETLIST := $$($(2)_FINAL)/$$(TOP).v

# Macro clock pulses over the workload, with each pin's duty, and one read
# gate held open that must be caught on its pin
.PHONY: $(1)-macro-clocks $(1)-macro-clocks-selftest
$(1)-macro-clocks $(1)-macro-clocks-selftest: LP_BENCH_DIR = $$($(2)_TEST_DIR)/bench
$(1)-macro-clocks: $(1)-finish
	@$$(call netlist_list,$$($(2)_FINAL_NETLIST),final) && $$(call monitored_run,$$(LP_BENCH_DIR)/final.f,final_workload,workload) && \
	  grep '^MONITOR DUTY' $$(LP_BENCH_DIR)/final_workload.log

$(1)-macro-clocks-selftest: $(1)-finish
	@mkdir -p $$(LP_BENCH_DIR)
	@$$(PYTHON) tests/lp/tie_gate_pin.py --gate '$$(LP_OPEN_GATE)' --pin SE --value "1'b1" $$($(2)_FINAL_NETLIST) $$(LP_BENCH_DIR)/open_gate.v
	@if $$(call netlist_list,$$(LP_BENCH_DIR)/open_gate.v,open_gate) && \
	  $$(call monitored_run,$$(LP_BENCH_DIR)/open_gate.f,open_gate_workload,workload); then \
	  echo "$(1)-macro-clocks-selftest: open gate passed"; exit 1; fi
	@grep -q 'MONITOR FAIL at .*: bank 2 macro 1 rclk: 1 edges in a cycle with ren_in 0' $$(LP_BENCH_DIR)/open_gate_workload.log || \
	  { echo "$(1)-macro-clocks-selftest: FAIL, the open gate was not caught on its pin"; exit 1; }
	@echo "$(1)-macro-clocks-selftest: open gate caught"

# Macro clock pins in scan shift, known after the longest chain plus two
# shifts, and a copy with one gate's enable unknown that must fail
.PHONY: $(1)-scan-macro-clocks $(1)-scan-macro-clocks-selftest
$(1)-scan-macro-clocks $(1)-scan-macro-clocks-selftest: LP_SCAN_DIR = $$($(2)_BUILD)/dft/scan
$(1)-scan-macro-clocks: $(1)-scan-shift
	@start=$$$$(date +%s); $$(call scan_clock_check,$$($(2)_FINAL_NETLIST),macro_clocks); status=$$$$?; \
	echo "$(1)-scan-macro-clocks: $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status

$(1)-scan-macro-clocks-selftest: $(1)-scan-shift
	@$$(PYTHON) tests/lp/tie_gate_pin.py --gate '$$(LP_UNKNOWN_GATE)' --pin ENA --value "1'bx" \
	  $$($(2)_FINAL_NETLIST) $$(LP_SCAN_DIR)/unknown_gate.v
	@if $$(call scan_clock_check,$$(LP_SCAN_DIR)/unknown_gate.v,unknown_gate); then \
	  echo "$(1)-scan-macro-clocks-selftest: unknown enable passed"; exit 1; fi
	@grep -q "SCAN MACRO CLOCKS FAIL after [0-9]* shifts (clock high): bank 5 macro 0 rclk 0 wclk x" $$(LP_SCAN_DIR)/unknown_gate.log || \
	  { echo "$(1)-scan-macro-clocks-selftest: FAIL, the unknown enable was not caught on its pin"; exit 1; }
	@echo "$(1)-scan-macro-clocks-selftest: unknown enable caught"

$(2)_OWN_CHECKS += $(1)-macro-clocks $(1)-macro-clocks-selftest $(1)-scan-macro-clocks $(1)-scan-macro-clocks-selftest

endef

$(eval $(call final_netlist_tests,spares,SPARES))

# Every own check of this layout, one after the other
.PHONY: spares-own-tests
spares-own-tests:
	scripts/run_tests.sh $(SPARES_OWN_CHECKS)
