# The project's own checks on the ECO layout

# The ECO adds no flop, so its chains are the release's. The expected lengths
# are read from the release's scan stage log, since the ECO flow has no scan
# stage of its own. The timing models are compared with release 1.0.1's.
$(eval $(call layout_checks,eco,ECO,$(RELEASE_VIEWS),$(BUILD)/flow/scan/scan.log,ECO))

# Four-state reset on the patched RTL
# RTL_FILES is set to the patched copy's list in this sub-make only. Nothing
# but the four-state file list is built there, so no other target reads it.
.PHONY: eco-four-state
eco-four-state: $(ECO_BUILD)/src.done
	$(MAKE) --no-print-directory four-state FOUR_STATE_DIR=$(ECO_BUILD)/dft/four_state RTL_FILES="$(ECO_RTL_FILES)"

ECO_OWN_CHECKS := eco-own-checks eco-scan-shift eco-four-state eco-check-abstract eco-trunk-coupling \
  eco-pins-unchanged eco-pins-unchanged-selftest eco-view-changes eco-view-changes-selftest
