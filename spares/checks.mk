# The project's own checks on release 1.3.1's layout

# As for release 1.3, in the layout's own flow make. Release 1.3.1 has a
# scan stage and chains of its own, which hold the spare flops, and its
# timing models are compared with release 1.3's, which come from lp-views in
# a make of their own: a missing one stops the check rather than being rebuilt.
$(eval $(call layout_checks,spares,SPARES,$(LP_VIEWS),$(SPARES_FLOW)/scan/scan.log,release 1.3.1))

# Bad abstracts and broken chains
.PHONY: spares-check-abstract-selftest spares-scan-shift-selftest
spares-check-abstract-selftest: spares-views
	$(SPARES_STAGES) check-abstract-selftest

spares-scan-shift-selftest: spares-finish
	$(SPARES_STAGES) scan-shift-selftest $(SPARES_SCAN)

# Four-state reset: release 1.3's RTL, which the spares leave unchanged
.PHONY: spares-four-state
spares-four-state: $(LP_BUILD)/src.done
	$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(SPARES_BUILD)/dft/four_state RTL_FILES="$(LP_RTL_FILES)" \
	  FOUR_STATE_PLUSARGS=+gated_macro_clocks

# The routed netlist against release 1.3's RTL, spare flops and all
.PHONY: spares-equivalence-final
spares-equivalence-final: spares-finish
	$(LP_EQUIVALENCE) EQCHECK_DIR=$(SPARES_BUILD)/eqcheck_final EQ_CANDIDATE_place=$(SPARES_FINAL)/$(TOP).v

# Spare cells
SPARES_CHECK = VQM_LAYOUT=spares $(PYTHON_EXE) scripts/check_spares.py --settings flow/settings.tcl --def
SPARES_CASES := $(SPARES_CHECK_BUILD)/spare_cases

.PHONY: spares-check spares-check-selftest
spares-check: spares-finish
	@mkdir -p $(SPARES_CHECK_BUILD)
	$(SPARES_CHECK) $(SPARES_FINAL)/downy_vqm.def > $(SPARES_CHECK_BUILD)/spares.log 2>&1; \
	  status=$$?; cat $(SPARES_CHECK_BUILD)/spares.log; exit $$status

# Copies of the final DEF without cluster 12, and with one NAND2 input of
# cluster 5 off its tie, must each be refused for their own fault.
spares-check-selftest: spares-finish
	rm -rf $(SPARES_CASES)
	$(PYTHON) scripts/spare_faults.py $(SPARES_FINAL)/downy_vqm.def $(SPARES_CASES) --cluster 12 --floating spare_5_nand2_1/A
	$(call reject,$(SPARES_CHECK) $(SPARES_CASES)/no_cluster.def,check_spares,a copy without cluster 12,clusters complete: 37 of 38; cluster 12 misses 22 of 22 cells)
	$(call reject,$(SPARES_CHECK) $(SPARES_CASES)/floating_input.def,check_spares,a copy with spare_5_nand2_1 A floating,no spare input floating (1 found: spare_5_nand2_1 A))
	$(call reject,$(SPARES_CHECK) $(SPARES_CASES)/missing.def,check_spares,a missing DEF,missing file)

SPARES_OWN_CHECKS := spares-own-checks spares-scan-shift spares-scan-shift-selftest spares-four-state \
  spares-check-abstract spares-check-abstract-selftest spares-trunk-coupling \
  spares-pins-unchanged spares-pins-unchanged-selftest spares-view-changes spares-view-changes-selftest \
  spares-check spares-check-selftest spares-equivalence-final
