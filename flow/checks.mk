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
