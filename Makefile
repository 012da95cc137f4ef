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
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include pause/pause.mk
include pause/bench.mk
include power/power.mk

# CI: function checks, the flow through global placement, equivalence,
# early sign-off on the placed layout and the floorplan check; for the ECO
# the patches, the patched copy's lock, design and bench, and the patched
# bench against the release's RTL; for the 1,100 MHz grade and for release
# 1.3 (gated macro clocks) their lock, design and bench, their flow through
# global placement with early sign-off, and the equivalence of their placed
# netlists
CI_TARGETS := model-test function place equivalence-placed early check-floorplan check-floorplan-selftest own-checks-selftest trunk-coupling-selftest four-state-selftest proof-fab-flush proof-fab-flush-selftest \
  eco-patches eco-patches-selftest eco-function eco-model-test eco-bench-release-rtl \
  grade-function grade-place grade-early grade-equivalence-placed \
  lp-function lp-place lp-early lp-equivalence-placed $(LP_RTL_CHECKS)

.PHONY: help test function early equivalence-placed
help:
	@echo "make test       everything CI runs (the test command)"
	@echo "make function   sign-off's lock, design, bench, coverage and mutant checks"
	@echo "make bench      testbench runs in the simulator"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      flow through global placement"
	@echo "make early      early sign-off on the placed layout"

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

# Every stage to GDS and the views, the ECO of release 1.1 on that layout, the
# 1,100 MHz grade's own layout and release 1.3's, the four sign-offs, then the
# project's own checks of what sign-off does not measure on all four layouts. Each step
# runs even if one before it failed, and the target fails if any did.
# SIGNOFF_FLAGS=--record also writes the run's figures to runs/signoff.csv.
SIGNOFF_OWN_CHECKS := own-checks scan-shift four-state proof-fab-flush check-abstract trunk-coupling own-checks-selftest trunk-coupling-selftest scan-shift-selftest four-state-selftest proof-fab-flush-selftest check-abstract-selftest
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: finish views eco-views eco-design eco-synth grade-views grade-design lp-views lp-design
	-signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/signoff.status
	-signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(ECO_BUILD)/signoff.status
	-signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(GRADE_BUILD)/signoff.status
	-signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); echo $$? > $(LP_BUILD)/signoff.status
	scripts/run_tests.sh $(SIGNOFF_OWN_CHECKS) $(ECO_OWN_CHECKS) $(GRADE_OWN_CHECKS) $(LP_OWN_CHECKS)
	@test "$$(cat $(BUILD)/signoff.status)" = 0 && test "$$(cat $(ECO_BUILD)/signoff.status)" = 0 \
	  && test "$$(cat $(GRADE_BUILD)/signoff.status)" = 0 && test "$$(cat $(LP_BUILD)/signoff.status)" = 0
