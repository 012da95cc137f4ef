# DOWNY-VQM build: RTL checks, models, flow stages and sign-off
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/downy_vqm.toml
# Constraints that every mode sources: shared settings and the speed grade
SDC_SHARED := constraints/common.sdc constraints/grade.sdc

include flow/stamps.mk
include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include model/model.mk
include tb/bench.mk
include flow/backend.mk
include flow/views.mk
include flow/checks.mk
include tb/scan.mk
include tools/sim.mk
include tests/proofs/proofs.mk
include tests/proofs/status_order.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include spares/spares.mk
include pause/pause.mk
include pause/bench.mk
include pause/eco.mk
include rect/rect.mk
include power/power.mk
include tests/reset/bench_reset.mk
include tests/status/status.mk

# CI: function checks, the flow through global placement, equivalence,
# early sign-off on the placed layout and the floorplan check; for the ECO
# the patches, the patched copy's lock, design and bench, the patched
# bench against the release's RTL, and the bench's reset_core run against a
# copy that requests a VOQ without eligibility after a core reset; for the
# 1,100 MHz grade and for release 1.3 (gated macro clocks) their lock,
# design and bench, their flow through global placement, and the equivalence
# of their placed netlists; for release 1.4 (the request pause) its lock,
# design and bench with the pause run, its model's tests and the pause bit in
# the four-state reset with its bad case and the directed pause tests with
# their faulty copies, and the preflight's bad case, a Python without pytest;
# for release 2.0 (the rectangular derivative) its
# lock, design and bench, its flow through global placement, the floorplan
# and pin-order checks, and the status merge's order bench, with their bad
# cases
CI_TARGETS := model-test function place equivalence-placed early check-floorplan check-floorplan-selftest own-checks-selftest trunk-coupling-selftest four-state-selftest proof-fab-flush proof-fab-flush-selftest \
  eco-patches eco-patches-selftest eco-function eco-model-test eco-bench-release-rtl bench-reset-selftest \
  grade-function grade-place grade-equivalence-placed \
  lp-function lp-place lp-equivalence-placed $(LP_RTL_CHECKS) \
  pause-function pause-model-test pause-four-state-rtl pause-four-state-rtl-selftest \
  preflight-selftest $(PAUSE_DIRECTED_TESTS) \
  rect-function rect-place $(RECT_CI_CHECKS)

# Early sign-off of the grade, of release 1.3 and of release 2.0, in make
# signoff only
# They took 150 to 190 s each in CI, which ran 18.4 minutes without them. The
# grade and release 1.3 read the same func.sdc and shift.sdc as release
# 1.0.1, whose early sign-off stays in CI, and differ only in the grade's
# period and uncertainty or in the 32 macro gates. Release 2.0 reads them
# too, and its placed layout is judged in CI by the floorplan and pin-order
# checks. The whole sign-off of each release judges the same constraints and
# taps again on its final layout, so a fault that only these runs would find
# still stops make signoff, though no longer the landing.
SIGNOFF_EARLY := grade-early lp-early rect-early

.PHONY: help test function early equivalence-placed
help:
	@echo "make test       everything CI runs (the test command)"
	@echo "make function   sign-off's lock, design, bench, coverage and mutant checks"
	@echo "make bench      testbench runs in the simulator"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      flow through global placement"
	@echo "make early      early sign-off on the placed layout"
	@echo "make preflight  every command and Python module that make signoff uses"

test:
	scripts/run_tests.sh $(CI_TARGETS)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place/downy_vqm.def -j $(THREADS) --out $(BUILD)/signoff/early

# The placed, scan-stitched netlist against the RTL
equivalence-placed: place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=place

# Small layout picture of the placed design for the README and runs/
.PHONY: layout-picture
layout-picture: place
	python3 scripts/layout_picture.py $(BUILD)/flow/place/downy_vqm.def $(BUILD)/flow/layout_small.png

# Preflight
# make signoff runs for hours and its own checks start only after every
# build, so a missing command or Python module is looked for first, by name.
PREFLIGHT = TOOL_COMMANDS="$(TOOL_COMMANDS)" PYTHON="$(PYTHON)" PYTHON_EXE="$(PYTHON_EXE)" scripts/preflight.sh
.PHONY: preflight preflight-selftest
preflight:
	@$(PREFLIGHT)

# The bad case is a Python without pytest: a venv of python3 without the
# site's packages, first on the path, so that the check finds pytest missing
# itself. It must stop with the line that names pytest.
PREFLIGHT_NO_PYTEST := $(abspath $(BUILD))/preflight/no_pytest
preflight-selftest:
	rm -rf $(PREFLIGHT_NO_PYTEST)
	python3 -m venv --without-pip $(PREFLIGHT_NO_PYTEST)
	@out=$$(env -u PYTHONPATH PATH=$(PREFLIGHT_NO_PYTEST)/bin:$$PATH $(PREFLIGHT) 2>&1); status=$$?; \
	printf '%s\n' "$$out"; \
	if [ $$status -eq 0 ]; then echo "preflight-selftest: FAIL, the preflight passed without pytest"; exit 1; fi; \
	if ! printf '%s\n' "$$out" | grep -q "^preflight: missing Python module pytest (python3, $(PREFLIGHT_NO_PYTEST)/bin/python3)"; then \
	  echo "preflight-selftest: FAIL, exit $$status without naming the venv's pytest"; exit 1; fi; \
	echo "preflight-selftest: PASS, the preflight stopped with exit $$status and named pytest"

# Every release's layout and views with what its sign-off reads: release
# 1.0.1, the ECO of release 1.1 on it, the 1,100 MHz grade, release 1.3,
# release 1.3.1 with spare cells, the metal-only change of release 1.4 on it
# and the rectangular derivative of release 2.0. Each release is signed off
# as soon as its build is done, beside the builds after it, and the
# project's own checks of what sign-off does not measure run on all seven
# layouts once every build is done
# (scripts/signoff_all.sh). Each step runs even if one before it failed, and
# the target fails if any did. SIGNOFF_FLAGS=--record also writes the run's
# figures to runs/signoff.csv. SIGNOFF_PARALLEL sign-offs run at a time, on
# SIGNOFF_THREADS threads each.
#
# The sign-offs take most of the time: six of them, one after the other at 8
# threads, were 136 of the 141 minutes of run S12, while the builds were done
# in the first 19. With the builds over, 8 threads left 7 of the 15 cores
# idle. Release 2.0's sign-off took 20.6 minutes at 8 threads (run RS1) and
# 13.9 at 14 (run RS2), with a layout build beside both, and the machine
# stayed under 28 GB of its 48 at 14. Two at a time would not fit (one
# peaked at 24 GB at 8 threads in S12), so they stay serial at 12 threads,
# which leaves room for the builds and the own checks that run beside them.
SIGNOFF_OWN_CHECKS := own-checks scan-shift four-state proof-fab-flush check-abstract trunk-coupling own-checks-selftest trunk-coupling-selftest scan-shift-selftest four-state-selftest proof-fab-flush-selftest check-abstract-selftest
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 1
SIGNOFF_THREADS ?= 12
.PHONY: signoff signoff-release signoff-eco signoff-grade signoff-lp signoff-spares signoff-pause signoff-rect
signoff-release: finish views
signoff-eco: eco-views eco-design eco-synth
signoff-grade: grade-views grade-design
signoff-lp: lp-views lp-design
signoff-spares: spares-views lp-design
signoff-pause: pause-views pause-design pause-synth
signoff-rect: rect-views rect-design rect-synth
signoff: preflight
	BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	SIGNOFF_PARALLEL=$(SIGNOFF_PARALLEL) \
	OWN_CHECKS="$(SIGNOFF_EARLY) $(SIGNOFF_OWN_CHECKS) $(ECO_OWN_CHECKS) $(GRADE_OWN_CHECKS) $(LP_OWN_CHECKS) $(SPARES_OWN_CHECKS) $(PAUSE_OWN_CHECKS) $(RECT_OWN_CHECKS)" \
	scripts/signoff_all.sh release:signoff-release:$(SIGNOFF_CONFIG):$(BUILD)/signoff.status \
	  eco:signoff-eco:$(ECO_CONFIG):$(ECO_BUILD)/signoff.status \
	  grade:signoff-grade:$(GRADE_CONFIG):$(GRADE_BUILD)/signoff.status \
	  lp:signoff-lp:$(LP_CONFIG):$(LP_BUILD)/signoff.status \
	  spares:signoff-spares:$(SPARES_CONFIG):$(SPARES_BUILD)/signoff.status \
	  pause:signoff-pause:$(PAUSE_CONFIG):$(PAUSE_BUILD)/signoff.status \
	  rect:signoff-rect:$(RECT_CONFIG):$(RECT_BUILD)/signoff.status
