# The project's own checks on the 1,100 MHz grade's layout

# Every check runs in the grade's flow make, which sets VQM_GRADE=1100, so the
# settings and constraints are the grade's. The grade has a scan stage and
# chains of its own, and its timing models are compared with release 1.1's.
# Those come from eco-views in a make of their own, so they are plain files
# here: a missing one stops the check rather than being rebuilt.
GRADE_VIEWS := $(GRADE_FLOW)/views
$(eval $(call layout_checks,grade,GRADE,$(ECO_VIEWS),$(GRADE_FLOW)/scan/scan.log,grade))

# Bad abstracts and broken chains
.PHONY: grade-check-abstract-selftest grade-scan-shift-selftest
grade-check-abstract-selftest: grade-views
	$(GRADE_STAGES) check-abstract-selftest

grade-scan-shift-selftest: grade-finish
	$(GRADE_STAGES) scan-shift-selftest $(GRADE_SCAN)

# Four-state reset
# The grade is synthesized from the ECO's patched copy (ECO_RTL_FILES), the
# very RTL that eco-four-state simulates, so that target serves both.

# Clock-path slew
# The constraints set no slew limit on the clock paths, so there is nothing to
# judge it against and no check does. The finish stage's clock report gives the
# slowest clock edge of each domain for reference.

GRADE_OWN_CHECKS := grade-own-checks grade-scan-shift grade-scan-shift-selftest \
  grade-check-abstract grade-check-abstract-selftest grade-trunk-coupling \
  grade-pins-unchanged grade-pins-unchanged-selftest grade-view-changes grade-view-changes-selftest
