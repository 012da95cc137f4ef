# The project's own checks on release 2.0's layout

# As for release 1.4, in the layout's own flow make, which runs with
# VQM_LAYOUT=rect so that every check reads the rectangle's settings. The
# chains are the rectangle's own, and its timing models are compared with
# release 1.4's, which come from pause-views in a make of their own: a missing
# one stops the check rather than being rebuilt. The models must have the same
# pins and arcs as release 1.4's. Every delay may change, because the netlist
# is synthesized again and placed and routed in another outline.
$(eval $(call layout_checks,rect,RECT,$(PAUSE_VIEWS),$(RECT_FLOW)/scan/scan.log,release 2.0))

# Floorplan and scan on the placed layout
# The L's outline is the first bad case: judged as the rectangle, release
# 1.0.1's floorplan must be refused on its die.
FLOORPLAN_RECT_CHECK = VQM_LAYOUT=rect $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --def
PIN_ORDER_CHECK = $(PYTHON) scripts/check_pin_order.py --reference $(RECT_PIN_ORDER) --def
RECT_PLACED := $(RECT_FLOW)/place/downy_vqm.def
RECT_PIN_CASES := $(RECT_CHECK_BUILD)/pin_edge_cases

.PHONY: rect-check-floorplan rect-check-floorplan-selftest rect-pin-order rect-pin-order-selftest
rect-check-floorplan: rect-place
	$(RECT_STAGES) check-floorplan

$(RECT_PIN_CASES)/north.def $(RECT_PIN_CASES)/swapped.def &: $(RECT_PLACED) scripts/pin_edge_faults.py
	rm -rf $(RECT_PIN_CASES)
	$(PYTHON) scripts/pin_edge_faults.py $(RECT_PIN_CASES) --def $< --north core_clk --swap stat_valid stat_ready

rect-check-floorplan-selftest: rect-place floorplan $(RECT_PIN_CASES)/north.def
	$(call reject,$(FLOORPLAN_RECT_CHECK) $(BUILD)/flow/floorplan/downy_vqm.def,check_floorplan,release 1.0.1's L as the rectangle,die is the [0-9.]* x [0-9.]* um rectangle)
	$(call reject,$(FLOORPLAN_RECT_CHECK) $(RECT_PIN_CASES)/north.def,check_floorplan,a copy with core_clk on the north edge,no pin on the north edge .1 found: core_clk at )
	$(call reject,$(FLOORPLAN_RECT_CHECK) $(RECT_PIN_CASES)/north.def,check_floorplan,a copy with core_clk on the north edge,every pin on its edge at M1-M7 .1 wrong: core_clk at [0-9.]* [0-9.]*. not on the west edge)

# Pin order along each edge against release 1.0.1's floorplan
rect-pin-order: rect-place floorplan
	@mkdir -p $(RECT_CHECK_BUILD)
	$(PIN_ORDER_CHECK) $(RECT_PLACED) > $(RECT_CHECK_BUILD)/pin_order.log 2>&1; \
	  status=$$?; cat $(RECT_CHECK_BUILD)/pin_order.log; exit $$status

rect-pin-order-selftest: rect-place floorplan $(RECT_PIN_CASES)/north.def $(RECT_PIN_CASES)/swapped.def
	$(PIN_ORDER_CHECK) $(BUILD)/flow/floorplan/downy_vqm.def > /dev/null || { echo "check_pin_order rejected release 1.0.1 against itself"; exit 1; }
	$(call reject,$(PIN_ORDER_CHECK) $(RECT_PIN_CASES)/swapped.def,check_pin_order,a copy with stat_valid and stat_ready swapped,east: [0-9]* pins by y in release 1.0.1's order: position [0-9]* holds stat_ready where release 1.0.1 has stat_valid)
	$(call reject,$(PIN_ORDER_CHECK) $(RECT_PIN_CASES)/north.def,check_pin_order,a copy with core_clk on the north edge,every pin on the west. south or east edge .1 off: core_clk on the north edge)
	$(call reject,$(PIN_ORDER_CHECK) $(RECT_CHECK_BUILD)/missing.def,check_pin_order,a missing DEF,missing file)

# Pins on the final layout and in the abstract
rect-pin-order-final: rect-finish floorplan
	@mkdir -p $(RECT_CHECK_BUILD)
	$(PIN_ORDER_CHECK) $(RECT_FINAL)/downy_vqm.def > $(RECT_CHECK_BUILD)/pin_order_final.log 2>&1; \
	  status=$$?; cat $(RECT_CHECK_BUILD)/pin_order_final.log; exit $$status

# Bad abstracts: the L's cases that the rectangle shares, a strip past its
# east edge, and a copy with core_clk on the north edge
RECT_ABSTRACT_CHECK = VQM_LAYOUT=rect $(PYTHON_EXE) scripts/check_abstract.py --settings flow/settings.tcl \
  --def $(RECT_FINAL)/downy_vqm.def --lef
RECT_ABSTRACT_CASES := $(RECT_CHECK_BUILD)/abstract_cases

.PHONY: rect-check-abstract-selftest rect-pin-order-final
rect-check-abstract-selftest: rect-views
	$(RECT_ABSTRACT_CHECK) $(RECT_VIEWS)/downy_vqm.lef > /dev/null || { echo "check_abstract rejected the release 2.0 abstract"; exit 1; }
	rm -rf $(RECT_ABSTRACT_CASES)
	$(PYTHON_EXE) scripts/abstract_faults.py $(RECT_VIEWS)/downy_vqm.lef $(RECT_ABSTRACT_CASES)
	$(PYTHON) scripts/pin_edge_faults.py $(RECT_ABSTRACT_CASES) --lef $(RECT_VIEWS)/downy_vqm.lef --north core_clk
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/solid.lef,check_abstract,solid M6 and M7,M6: reserved tracks closed: \([0-9]*\) of \1$$)
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/rulewidth.lef,check_abstract,strips without DESIGNRULEWIDTH,M7: reserved tracks closed: \([0-9]*\) of \1$$)
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/bridged.lef,check_abstract,one M7 opening bridged,M7: reserved tracks closed: 1 of)
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/narrow.lef,check_abstract,one M6 opening 1 nm narrow,M6: reserved tracks closed: 1 of)
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/gap.lef,check_abstract,one M7 strip missing,M7: other tracks left open: 3 of)
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/outside.lef,check_abstract,an M6 strip past the east edge,M6: shapes outside the rectangle: 1$$)
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/inset.lef,check_abstract,M4 and M5 inset by 0.1 um,M4: open along the edges .within 1.000 um. beyond the openings: )
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/north.lef,check_abstract,an M4 band along the north edge,M4: open along the edges .within 1.000 um. beyond the openings: north [0-9.]* um)
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/overlap_first.lef,check_abstract,the footprint first in the OBS,OVERLAP is the last layer of the OBS: OVERLAP M1 )
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/north_pin.lef,check_abstract,core_clk on the north edge,pins on their sides. none on the north edge: [0-9]* of [0-9]* .1 wrong: core_clk on the north edge. not west)
	$(call reject,$(RECT_ABSTRACT_CHECK) $(RECT_ABSTRACT_CASES)/missing.lef,check_abstract,a missing abstract,missing file)

# Outline of the implementation check: the L's good case, judged as the
# rectangle, must be refused on it.
.PHONY: rect-own-checks-selftest
rect-own-checks-selftest:
	$(call reject,VQM_LAYOUT=rect $(IMPLEMENTATION_CHECK) --def tests/cases/implementation_good.def --skew-log tests/cases/skew_good.rpt,check_implementation,the L's good case as the rectangle,outline is the [0-9.]* x [0-9.]* um rectangle)

# Chains
.PHONY: rect-scan-shift-selftest
rect-scan-shift-selftest: rect-finish
	$(RECT_STAGES) scan-shift-selftest $(RECT_SCAN)

# Spare cells
# The rectangle's grid points come from its scan stage's log.
RECT_SPARES_CHECK = VQM_LAYOUT=rect $(PYTHON_EXE) scripts/check_spares.py --settings flow/settings.tcl \
  --scan-log $(RECT_FLOW)/scan/scan.log --def
RECT_SPARE_CASES := $(RECT_CHECK_BUILD)/spare_cases

.PHONY: rect-spares-check rect-spares-check-selftest
rect-spares-check: rect-finish
	@mkdir -p $(RECT_CHECK_BUILD)
	$(RECT_SPARES_CHECK) $(RECT_FINAL)/downy_vqm.def > $(RECT_CHECK_BUILD)/spares.log 2>&1; \
	  status=$$?; cat $(RECT_CHECK_BUILD)/spares.log; exit $$status

rect-spares-check-selftest: rect-finish
	rm -rf $(RECT_SPARE_CASES)
	$(PYTHON) scripts/spare_faults.py $(RECT_FINAL)/downy_vqm.def $(RECT_SPARE_CASES) --cluster 12 --floating spare_5_nand2_1/A
	$(call reject,$(RECT_SPARES_CHECK) $(RECT_SPARE_CASES)/no_cluster.def,check_spares,a copy without cluster 12,clusters complete: 37 of 38; cluster 12 misses 22 of 22 cells)
	$(call reject,$(RECT_SPARES_CHECK) $(RECT_SPARE_CASES)/floating_input.def,check_spares,a copy with spare_5_nand2_1 A floating,no spare input floating (1 found: spare_5_nand2_1 A))
	$(call reject,$(RECT_SPARES_CHECK) $(RECT_SPARE_CASES)/missing.def,check_spares,a missing DEF,missing file)

RECT_CI_CHECKS := rect-check-floorplan rect-check-floorplan-selftest rect-pin-order rect-pin-order-selftest \
  rect-own-checks-selftest status-order-sim status-order-sim-selftest rect-collision-rtl rect-collision-selftest

# The order proof and its selftest take 4 minutes, so they run only in make
# signoff, to keep CI near 20 minutes; the order bench runs in both.
RECT_OWN_CHECKS := $(RECT_CI_CHECKS) proof-status-order proof-status-order-selftest rect-own-checks rect-scan-shift rect-scan-shift-selftest \
  rect-check-abstract rect-check-abstract-selftest rect-pin-order-final rect-trunk-coupling \
  rect-view-changes rect-view-changes-selftest rect-spares-check rect-spares-check-selftest
