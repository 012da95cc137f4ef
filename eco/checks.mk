# The project's own checks on the ECO layout

ECO_CHECK_BUILD := $(ECO_BUILD)/checks
ECO_FINAL := $(ECO_FLOW)/final
RELEASE_VIEWS := $(BUILD)/flow/views

# The layout checks run in the ECO flow's make, as its views do, so that a
# stale ECO stage or finish is rebuilt first. That make runs with -k, so both
# checks of own-checks run even when the first one fails.
ECO_CHECK_MAKE := $(ECO_STAGES) -k CHECK_BUILD=$(ECO_CHECK_BUILD) CHECK_FINAL=$(ECO_FINAL)

.PHONY: eco-own-checks eco-trunk-coupling eco-scan-shift eco-four-state eco-check-abstract \
  eco-pins-unchanged eco-pins-unchanged-selftest eco-view-changes eco-view-changes-selftest

# DFM and implementation
eco-own-checks: eco-finish
	$(ECO_CHECK_MAKE) own-checks

eco-trunk-coupling: eco-finish
	$(ECO_CHECK_MAKE) trunk-coupling

# Scan shift
# The ECO adds no flop, so its chains are the release's. The expected lengths
# are read from the release's scan stage log, since the ECO flow has no scan
# stage of its own.
eco-scan-shift: eco-finish
	$(ECO_STAGES) scan-shift SCAN_NETLIST=$(ECO_FINAL)/$(TOP).v SCAN_DIR=$(ECO_BUILD)/dft/scan \
	  SCAN_LOG=$(BUILD)/flow/scan/scan.log

# Four-state reset on the patched RTL
# RTL_FILES is set to the patched copy's list in this sub-make only. Nothing
# but the four-state file list is built there, so no other target reads it.
eco-four-state: $(ECO_BUILD)/src.done
	$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(ECO_BUILD)/dft/four_state RTL_FILES="$(ECO_RTL_FILES)"

# Abstract
eco-check-abstract: eco-views
	$(ECO_STAGES) check-abstract

# Pins against the release's abstract
PIN_COMPARE = $(PYTHON_EXE) scripts/compare_pins.py
ECO_PIN_VIEWS := --lef $(ECO_VIEWS)/downy_vqm.lef --pins $(ECO_VIEWS)/downy_vqm_pins.txt
RELEASE_PIN_VIEWS := --reference-lef $(RELEASE_VIEWS)/downy_vqm.lef --reference-pins $(RELEASE_VIEWS)/downy_vqm_pins.txt
ECO_PIN_CASES := $(ECO_CHECK_BUILD)/pin_cases

eco-pins-unchanged: eco-views $(RELEASE_VIEWS)/downy_vqm.lef $(RELEASE_VIEWS)/downy_vqm_pins.txt
	@mkdir -p $(ECO_CHECK_BUILD)
	$(PIN_COMPARE) $(ECO_PIN_VIEWS) $(RELEASE_PIN_VIEWS) > $(ECO_CHECK_BUILD)/compare_pins.log 2>&1; \
	  status=$$?; cat $(ECO_CHECK_BUILD)/compare_pins.log; exit $$status

# Each bad copy is judged against the views it was made from, so it stays one
# fault away from its reference whatever eco-pins-unchanged finds.
ECO_PIN_SELF = --reference-lef $(ECO_VIEWS)/downy_vqm.lef --reference-pins $(ECO_VIEWS)/downy_vqm_pins.txt
MOVED_PIN_COMPARE = $(PIN_COMPARE) --lef $(ECO_PIN_CASES)/moved.lef --pins $(ECO_VIEWS)/downy_vqm_pins.txt $(ECO_PIN_SELF)
SWAPPED_PIN_COMPARE = $(PIN_COMPARE) --lef $(ECO_VIEWS)/downy_vqm.lef --pins $(ECO_PIN_CASES)/swapped_pins.txt $(ECO_PIN_SELF)
MISSING_PIN_COMPARE = $(PIN_COMPARE) --lef $(ECO_PIN_CASES)/missing.lef --pins $(ECO_VIEWS)/downy_vqm_pins.txt $(ECO_PIN_SELF)

eco-pins-unchanged-selftest: eco-views
	$(PIN_COMPARE) $(ECO_PIN_VIEWS) $(ECO_PIN_SELF) > /dev/null || { echo "compare_pins rejected the ECO views against themselves"; exit 1; }
	rm -rf $(ECO_PIN_CASES)
	$(PYTHON_EXE) scripts/pin_faults.py $(ECO_VIEWS)/downy_vqm.lef $(ECO_VIEWS)/downy_vqm_pins.txt $(ECO_PIN_CASES) \
	  --move core_clk --swap stat_valid stat_ready
	$(call reject,$(MOVED_PIN_COMPARE),compare_pins,core_clk moved by one grid step,LEF pin core_clk: 'RECT)
	$(call reject,$(SWAPPED_PIN_COMPARE),compare_pins,stat_valid and stat_ready swapped,pin order: row [0-9]* holds stat_ready where the reference has stat_valid)
	$(call reject,$(MISSING_PIN_COMPARE),compare_pins,a missing abstract,missing file)

ECO_OWN_CHECKS := eco-own-checks eco-scan-shift eco-four-state eco-check-abstract eco-trunk-coupling \
  eco-pins-unchanged eco-pins-unchanged-selftest eco-view-changes eco-view-changes-selftest
