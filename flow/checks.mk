# The project's own checks on the final layout, and their bad cases

CHECK_BUILD ?= $(BUILD)/checks
CHECK_FINAL ?= $(FLOW_BUILD)/final
CHECK_THREADS ?= 3
# Set CHECK_CPUS (such as 0-2) to pin the checks to those cores.
CHECK_CPUS ?=
CHECK_PIN := $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS))
CHECK_MODES := func shift

.PHONY: own-checks own-checks-selftest check-dfm check-implementation

own-checks: check-dfm check-implementation

check-dfm:
	@mkdir -p $(CHECK_BUILD)
	$(CHECK_PIN) $(PYTHON_EXE) scripts/check_dfm.py --def $(CHECK_FINAL)/downy_vqm.def \
	  --settings flow/settings.tcl > $(CHECK_BUILD)/dfm.log 2>&1; status=$$?; cat $(CHECK_BUILD)/dfm.log; exit $$status

# Skew needs one timing session for each mode on the final database.
$(CHECK_BUILD)/skew_%.log: $(CHECK_FINAL)/downy_vqm.odb $(CHECK_FINAL)/downy_vqm.spef flow/clock_skew.tcl $(BACKEND_SCRIPTS) constraints/%.sdc $(SDC_SHARED)
	@mkdir -p $(CHECK_BUILD)
	FLOW_SDC=constraints/$*.sdc CHECK_THREADS=$(CHECK_THREADS) CHECK_REPORT_DIR=$(CHECK_BUILD) CHECK_ODB=$(CHECK_FINAL)/downy_vqm.odb \
	  CHECK_SPEF=$(CHECK_FINAL)/downy_vqm.spef $(CHECK_PIN) $(PNR) -exit -threads $(CHECK_THREADS) \
	  flow/clock_skew.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; echo "skew session for $* failed, see $@.tmp"; exit 1; }
	mv $@.tmp $@

check-implementation: $(foreach mode,$(CHECK_MODES),$(CHECK_BUILD)/skew_$(mode).log)
	$(CHECK_PIN) $(PYTHON_EXE) scripts/check_implementation.py --def $(CHECK_FINAL)/downy_vqm.def \
	  --settings flow/settings.tcl $(foreach mode,$(CHECK_MODES),--skew-log $(CHECK_BUILD)/skew_$(mode).log) \
	  > $(CHECK_BUILD)/implementation.log 2>&1; status=$$?; cat $(CHECK_BUILD)/implementation.log; exit $$status

# Each bad case must be rejected for its own reason: the selftest looks for
# the FAIL line of the rule that the case breaks, so a parse error or a
# missing file does not count as a rejection.
define reject
	@out=$$($(1) 2>&1); status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(2) accepted: $(3)"; exit 1; fi; \
	if ! printf '%s\n' "$$out" | grep -q -- "^FAIL  $(4)"; then \
	  printf '%s\n' "$$out" | tail -n 5; echo "$(2) rejected $(3) without the expected failure '$(4)'"; exit 1; fi; \
	echo "$(2) rejected $(3): $$(printf '%s\n' "$$out" | grep -- "^FAIL  $(4)" | head -n 1)"
endef

# A case that must pass is judged by the line it must print, grep -E
# pattern $(4). With a limit in $(5), every largest change that it reports
# must also stay below that limit.
define report
	@out=$$($(1) 2>&1); status=$$?; \
	if [ $$status -ne 0 ]; then printf '%s\n' "$$out" | tail -n 5; echo "$(2) failed on $(3)"; exit 1; fi; \
	if ! printf '%s\n' "$$out" | grep -Eq -- '$(4)'; then \
	  printf '%s\n' "$$out" | tail -n 25; echo "$(2) did not report '$(4)' on $(3)"; exit 1; fi; \
	largest=$$(printf '%s\n' "$$out" | sed -n 's/.* largest change \([^ ]*\) .*/\1/p' | sort -g | tail -n 1); \
	$(if $(5),if ! awk -v change="$$largest" 'BEGIN { exit !(change != "" && change + 0 < $(5)) }'; then \
	  printf '%s\n' "$$out" | tail -n 25; echo "$(2) reported a change of $$largest on $(3) against a limit of $(5)"; exit 1; fi;) \
	echo "$(2) reported $(3): $$(printf '%s\n' "$$out" | grep -E -- '$(4)' | head -n 1)$(if $(5), (largest change $$largest))"
endef

DFM_CHECK = $(PYTHON_EXE) scripts/check_dfm.py --settings flow/settings.tcl --def
IMPLEMENTATION_CHECK = $(PYTHON_EXE) scripts/check_implementation.py --settings flow/settings.tcl

# The good cases, from which the bad ones differ by one fault, must pass. The
# DFM bad cases are written from dfm_good.def, so they must be up to date.
own-checks-selftest:
	$(PYTHON_EXE) tests/cases/make_dfm_cases.py --check
	$(DFM_CHECK) tests/cases/dfm_good.def > /dev/null || { echo "check_dfm rejected tests/cases/dfm_good.def"; exit 1; }
	$(IMPLEMENTATION_CHECK) --def tests/cases/implementation_good.def --skew-log tests/cases/skew_good.rpt > /dev/null \
	  || { echo "check_implementation rejected its good case"; exit 1; }
	$(call reject,$(DFM_CHECK) tests/cases/dfm_padding_bad.def,check_dfm,tests/cases/dfm_padding_bad.def,padding violations: [1-9])
	$(call reject,$(DFM_CHECK) tests/cases/dfm_trunk_bad.def,check_dfm,tests/cases/dfm_trunk_bad.def,core_clk: clock-layer violations: [1-9])
	$(call reject,$(DFM_CHECK) tests/cases/dfm_tracks_bad.def,check_dfm,tests/cases/dfm_tracks_bad.def,M6: reserved-track violations by signal shapes: [1-9])
	$(call reject,$(DFM_CHECK) tests/cases/dfm_tracks_m7_bad.def,check_dfm,tests/cases/dfm_tracks_m7_bad.def,M7: reserved-track violations by signal shapes: [1-9])
	$(call reject,$(DFM_CHECK) tests/cases/dfm_supply_tracks_bad.def,check_dfm,tests/cases/dfm_supply_tracks_bad.def,M6: reserved-track violations by supply shapes: [1-9])
	$(call reject,$(DFM_CHECK) tests/cases/dfm_grid_bad.def,check_dfm,tests/cases/dfm_grid_bad.def,M6: track grid leaves out exactly one track in 4)
	$(call reject,$(DFM_CHECK) tests/cases/dfm_layers_bad.def,check_dfm,tests/cases/dfm_layers_bad.def,signal shapes outside M1-M7: [1-9])
	$(call reject,$(DFM_CHECK) tests/cases/dfm_missing.def,check_dfm,a missing DEF,missing file)
	$(call reject,$(IMPLEMENTATION_CHECK) --def tests/cases/implementation_bad.def --skew-log tests/cases/skew_good.rpt,check_implementation,tests/cases/implementation_bad.def,SLVT)
	$(call reject,$(IMPLEMENTATION_CHECK) --def tests/cases/implementation_bad.def --skew-log tests/cases/skew_good.rpt,check_implementation,tests/cases/implementation_bad.def,hold buffers)
	$(call reject,$(IMPLEMENTATION_CHECK) --def tests/cases/implementation_bad.def --skew-log tests/cases/skew_good.rpt,check_implementation,tests/cases/implementation_bad.def,outline)
	$(call reject,$(IMPLEMENTATION_CHECK) --def tests/cases/implementation_good.def --skew-log tests/cases/skew_bad.rpt,check_implementation,tests/cases/skew_bad.rpt,core_clk shift ss: skew 95)
	$(call reject,$(IMPLEMENTATION_CHECK) --def tests/cases/implementation_good.def --skew-log tests/cases/skew_bad.rpt,check_implementation,tests/cases/skew_bad.rpt,core_clk shift ss: port registers)
	$(call reject,$(IMPLEMENTATION_CHECK) --def tests/cases/implementation_good.def --skew-log tests/cases/skew_short.rpt,check_implementation,tests/cases/skew_short.rpt,cannot parse)

# Coupling of each clock trunk net, from the final SPEF: the nets behind clock
# gates keep the default spacing, so their share is recorded, not judged. The
# report then adds a chip wire on every reserved track beside a trunk wire,
# with the coupling per um from the extraction rules.
.PHONY: trunk-coupling trunk-coupling-selftest
trunk-coupling:
	@mkdir -p $(CHECK_BUILD)
	$(CHECK_PIN) $(PYTHON_EXE) scripts/trunk_coupling.py --def $(CHECK_FINAL)/downy_vqm.def \
	  --spef $(CHECK_FINAL)/downy_vqm.spef --settings flow/settings.tcl > $(CHECK_BUILD)/trunk_coupling.rpt 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/trunk_coupling.rpt; exit $$status

# On dfm_good.def the core_clk trunk lies on the track beside a reserved one
# and the fab_clk trunk lies off the grid, so only the first counts.
COUPLING_REPORT = $(PYTHON_EXE) scripts/trunk_coupling.py --settings flow/settings.tcl \
  --spef tests/cases/trunk_coupling_good.spef --def

trunk-coupling-selftest:
	$(PYTHON_EXE) tests/cases/make_coupling_cases.py --check
	@out=$$($(COUPLING_REPORT) tests/cases/dfm_good.def 2>&1) || { printf '%s\n' "$$out" | tail -n 5; \
	  echo "trunk_coupling rejected tests/cases/dfm_good.def"; exit 1; }; \
	printf '%s\n' "$$out" | grep -Eq '^core_clk +M6 +2\.2 +2\.2 +100\.0%' \
	  && printf '%s\n' "$$out" | grep -Eq '^fab_clk +M6 +0\.0 +2\.2 +0\.0%' \
	  || { printf '%s\n' "$$out"; echo "trunk_coupling measured tests/cases/dfm_good.def wrongly"; exit 1; }; \
	echo "trunk_coupling measured 2.2 um beside a reserved track on tests/cases/dfm_good.def"
	$(call reject,$(COUPLING_REPORT) tests/cases/trunk_coupling_bad.def,trunk_coupling,tests/cases/trunk_coupling_bad.def,no trunk wire on M6 or M7)
	$(call reject,$(PYTHON_EXE) scripts/trunk_coupling.py --settings flow/settings.tcl --def tests/cases/dfm_good.def \
	  --spef tests/cases/missing.spef,trunk_coupling,a missing SPEF,missing file)

# Own checks of a later layout in a build folder of its own
# $(1) target prefix, $(2) variable prefix, whose _BUILD, _FLOW, _VIEWS and
# _STAGES name the layout's folders and the make of its stages, $(3) the views
# whose timing models its own are compared with, $(4) the scan stage log that
# gives its chain lengths, $(5) its name in messages. The pins are compared
# with release 1.0.1's views.
RELEASE_VIEWS := $(BUILD)/flow/views
PIN_COMPARE = $(PYTHON_EXE) scripts/compare_pins.py
LIBERTY_COMPARE = $(PYTHON) scripts/compare_liberty.py
RELEASE_PIN_VIEWS := --reference-lef $(RELEASE_VIEWS)/downy_vqm.lef --reference-pins $(RELEASE_VIEWS)/downy_vqm_pins.txt

define layout_checks
$(2)_CHECK_BUILD := $$($(2)_BUILD)/checks
$(2)_FINAL := $$($(2)_FLOW)/final

# The layout checks run in the layout's own flow make, as its views do, so
# that a stale stage or finish is rebuilt first. That make runs with -k, so
# both checks of own-checks run even when the first one fails.
$(2)_CHECK_MAKE := $$($(2)_STAGES) -k CHECK_BUILD=$$($(2)_CHECK_BUILD) CHECK_FINAL=$$($(2)_FINAL)
$(2)_SCAN := SCAN_NETLIST=$$($(2)_FINAL)/$$(TOP).v SCAN_DIR=$$($(2)_BUILD)/dft/scan SCAN_LOG=$(4)

.PHONY: $(1)-own-checks $(1)-trunk-coupling $(1)-scan-shift $(1)-check-abstract \
  $(1)-pins-unchanged $(1)-pins-unchanged-selftest $(1)-view-changes $(1)-view-changes-selftest

# DFM and implementation
$(1)-own-checks: $(1)-finish
	$$($(2)_CHECK_MAKE) own-checks

$(1)-trunk-coupling: $(1)-finish
	$$($(2)_CHECK_MAKE) trunk-coupling

# Scan shift
$(1)-scan-shift: $(1)-finish
	$$($(2)_STAGES) scan-shift $$($(2)_SCAN)

# Abstract
$(1)-check-abstract: $(1)-views
	$$($(2)_STAGES) check-abstract

# Pins against the release's abstract
$(2)_PIN_VIEWS := --lef $$($(2)_VIEWS)/downy_vqm.lef --pins $$($(2)_VIEWS)/downy_vqm_pins.txt
$(2)_PIN_CASES := $$($(2)_CHECK_BUILD)/pin_cases

$(1)-pins-unchanged: $(1)-views $$(RELEASE_VIEWS)/downy_vqm.lef $$(RELEASE_VIEWS)/downy_vqm_pins.txt
	@mkdir -p $$($(2)_CHECK_BUILD)
	$$(PIN_COMPARE) $$($(2)_PIN_VIEWS) $$(RELEASE_PIN_VIEWS) > $$($(2)_CHECK_BUILD)/compare_pins.log 2>&1; \
	  status=$$$$?; cat $$($(2)_CHECK_BUILD)/compare_pins.log; exit $$$$status

# Each bad copy is judged against the views it was made from, so it stays one
# fault away from its reference whatever the comparison with the release finds.
$(2)_PIN_SELF = --reference-lef $$($(2)_VIEWS)/downy_vqm.lef --reference-pins $$($(2)_VIEWS)/downy_vqm_pins.txt
$(2)_MOVED_PIN_COMPARE = $$(PIN_COMPARE) --lef $$($(2)_PIN_CASES)/moved.lef --pins $$($(2)_VIEWS)/downy_vqm_pins.txt $$($(2)_PIN_SELF)
$(2)_SWAPPED_PIN_COMPARE = $$(PIN_COMPARE) --lef $$($(2)_VIEWS)/downy_vqm.lef --pins $$($(2)_PIN_CASES)/swapped_pins.txt $$($(2)_PIN_SELF)
$(2)_MISSING_PIN_COMPARE = $$(PIN_COMPARE) --lef $$($(2)_PIN_CASES)/missing.lef --pins $$($(2)_VIEWS)/downy_vqm_pins.txt $$($(2)_PIN_SELF)

$(1)-pins-unchanged-selftest: $(1)-views
	$$(PIN_COMPARE) $$($(2)_PIN_VIEWS) $$($(2)_PIN_SELF) > /dev/null || { echo "compare_pins rejected the $(5) views against themselves"; exit 1; }
	rm -rf $$($(2)_PIN_CASES)
	$$(PYTHON_EXE) scripts/pin_faults.py $$($(2)_VIEWS)/downy_vqm.lef $$($(2)_VIEWS)/downy_vqm_pins.txt $$($(2)_PIN_CASES) \
	  --move core_clk --swap stat_valid stat_ready
	$$(call reject,$$($(2)_MOVED_PIN_COMPARE),compare_pins,core_clk moved by one grid step,LEF pin core_clk: 'RECT)
	$$(call reject,$$($(2)_SWAPPED_PIN_COMPARE),compare_pins,stat_valid and stat_ready swapped,pin order: row [0-9]* holds stat_ready where the reference has stat_valid)
	$$(call reject,$$($(2)_MISSING_PIN_COMPARE),compare_pins,a missing abstract,missing file)

# Changes of the timing models at the ports
$(2)_REFERENCE_MODELS := $$(foreach corner,$$(VIEW_CORNERS),$(3)/downy_vqm_$$(corner).lib)

$(1)-view-changes: $(1)-views $$($(2)_REFERENCE_MODELS)
	@for corner in $$(VIEW_CORNERS); do \
	  $$(LIBERTY_COMPARE) $(3)/downy_vqm_$$$$corner.lib $$($(2)_VIEWS)/downy_vqm_$$$$corner.lib \
	    > $$($(2)_VIEWS)/changes_$$$$corner.txt || { cat $$($(2)_VIEWS)/changes_$$$$corner.txt; exit 1; }; \
	  echo "$$$$corner: $$$$(head -n 1 $$($(2)_VIEWS)/changes_$$$$corner.txt)"; \
	done

# A model with one pin renamed must be refused. The copies on other index
# points have a point added halfway between each two of every table, with
# values that lie on the model's own tables, so each must match the model
# within 0.001 (ps or fF) whichever of the two is the reference. The raised
# copy must show its change at the raised arc in both orders.
$(2)_LIBERTY_CASES := $$($(2)_CHECK_BUILD)/liberty_cases
$(2)_LIBERTY_MODEL := $$($(2)_VIEWS)/downy_vqm_ss.lib

$(1)-view-changes-selftest: $(1)-views $$($(2)_REFERENCE_MODELS)
	sed 's/pin("deq_valid")/pin("deq_valid_renamed")/' $$($(2)_VIEWS)/downy_vqm_ss.lib > $$($(2)_VIEWS)/renamed_ss.lib
	$$(call reject,$$(LIBERTY_COMPARE) $(3)/downy_vqm_ss.lib $$($(2)_VIEWS)/renamed_ss.lib,compare_liberty,a renamed pin,the models differ in their arcs or pins)
	rm -rf $$($(2)_LIBERTY_CASES)
	$$(PYTHON) scripts/liberty_faults.py $$($(2)_LIBERTY_MODEL) $$($(2)_LIBERTY_CASES) \
	  --raise $$(RAISED_PIN) cell_rise $$(RAISED_DELAY)
	$$(call report,$$(LIBERTY_COMPARE) $$($(2)_LIBERTY_CASES)/regridded.lib $$($(2)_LIBERTY_MODEL),compare_liberty,the model on finer index points as reference,$$(REGRIDDED_LINE),0.001)
	$$(call report,$$(LIBERTY_COMPARE) $$($(2)_LIBERTY_MODEL) $$($(2)_LIBERTY_CASES)/regridded.lib,compare_liberty,the model against itself on finer index points,$$(REGRIDDED_LINE),0.001)
	$$(call report,$$(LIBERTY_COMPARE) $$($(2)_LIBERTY_CASES)/raised.lib $$($(2)_LIBERTY_MODEL),compare_liberty,the raised copy as reference,$$(RAISED_LINE))
	$$(call report,$$(LIBERTY_COMPARE) $$($(2)_LIBERTY_MODEL) $$($(2)_LIBERTY_CASES)/raised.lib,compare_liberty,the raised copy against the model,$$(RAISED_LINE))
endef

# Expected lines of the interpolation cases
RAISED_PIN := stat_valid
RAISED_DELAY := 50
REGRIDDED_LINE := ^[0-9]+ tables on other index points compared by interpolation, 0 reference points
RAISED_LINE := ^cell_rise +rising_edge +largest change $(RAISED_DELAY) at $(RAISED_PIN) from core_clk \(interpolated\)
