# The project's own checks on release 1.4's layout

# As for release 1.3.1, in the layout's own flow make. The metal-only change
# keeps release 1.3.1's chains, so the scan log is the base's, and the timing
# models are compared with release 1.3.1's.
$(eval $(call layout_checks,pause,PAUSE,$(SPARES_VIEWS),$(SPARES_FLOW)/scan/scan.log,release 1.4))

# Bad abstracts and broken chains
.PHONY: pause-check-abstract-selftest pause-scan-shift-selftest
pause-check-abstract-selftest: pause-views
	$(PAUSE_STAGES) check-abstract-selftest

pause-scan-shift-selftest: pause-finish
	$(PAUSE_STAGES) scan-shift-selftest $(PAUSE_SCAN)

PAUSE_OWN_CHECKS := pause-own-checks pause-scan-shift pause-scan-shift-selftest \
  pause-four-state-rtl pause-four-state-rtl-selftest \
  pause-check-abstract pause-check-abstract-selftest pause-trunk-coupling \
  pause-pins-unchanged pause-pins-unchanged-selftest pause-view-changes pause-view-changes-selftest \
  pause-eco-selftest
