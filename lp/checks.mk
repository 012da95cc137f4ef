# The project's own checks on release 1.3's layout

# Every check runs in the release's flow make, so the settings and constraints
# are the release's. Release 1.3 has a scan stage and chains of its own, and
# its timing models are compared with release 1.1's, which come from eco-views
# in a make of their own: a missing one stops the check rather than being
# rebuilt.
$(eval $(call layout_checks,lp,LP,$(ECO_VIEWS),$(LP_FLOW)/scan/scan.log,release 1.3))

# Bad abstracts and broken chains
.PHONY: lp-check-abstract-selftest lp-scan-shift-selftest
lp-check-abstract-selftest: lp-views
	$(LP_STAGES) check-abstract-selftest

lp-scan-shift-selftest: lp-finish
	$(LP_STAGES) scan-shift-selftest $(LP_SCAN)

# Four-state reset on the gated RTL
.PHONY: lp-four-state
lp-four-state: $(LP_BUILD)/src.done
	$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(LP_BUILD)/dft/four_state RTL_FILES="$(LP_RTL_FILES)" \
	  FOUR_STATE_PLUSARGS=+gated_macro_clocks

LP_OWN_CHECKS := lp-own-checks lp-scan-shift lp-scan-shift-selftest lp-four-state \
  lp-check-abstract lp-check-abstract-selftest lp-trunk-coupling \
  lp-pins-unchanged lp-pins-unchanged-selftest lp-view-changes lp-view-changes-selftest \
  lp-equivalence-final lp-equivalence-selftest
