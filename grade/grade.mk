# Release 1.2: the 1,100 MHz grade of release 1.1
#
# A new layout of release 1.1's sources (the patched copy that eco.mk builds
# from rtl/ and eco/) with the core clock at 909 ps, in release 1.0.1's outline
# and pins. Every stage runs the release's own flow scripts in a build folder
# of the grade's, with VQM_GRADE=1100 choosing the grade's values in the
# constraints (constraints/grade.sdc) and the layout settings (flow/settings.tcl).

GRADE_BUILD := $(BUILD)/g1100
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_CONFIG := signoff/downy_vqm_1100.toml
GRADE_CORE_PERIOD_NS := 0.909

ifdef VQM_GRADE
export VQM_GRADE
endif

# Design description: release 1.1's, with the core clock at 909 ps
$(GRADE_DESIGN): design.json scripts/make_design.py $(ECO_BUILD)/src.done
	@mkdir -p $(@D)
	$(PYTHON) scripts/make_design.py --source $(ECO_SRC) --clock core_clk=$(GRADE_CORE_PERIOD_NS) --output $@

include tools/grade_synth.mk

# Layout: the release's stages in the grade's folder
GRADE_STAGES := $(MAKE) --no-print-directory VQM_GRADE=1100 FLOW_BUILD=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_NETLIST)

.PHONY: grade-design grade-place grade-route grade-finish grade-views
grade-design: $(GRADE_DESIGN)
grade-place: $(GRADE_NETLIST)
	$(GRADE_STAGES) place
grade-route: $(GRADE_NETLIST)
	$(GRADE_STAGES) route
grade-finish: $(GRADE_NETLIST)
	$(GRADE_STAGES) finish
grade-views: grade-finish
	$(GRADE_STAGES) views
