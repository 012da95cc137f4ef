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

# Layout: the release's stages in the grade's folder, with release 1.0.1's pins
GRADE_PIN_REFERENCE := $(BUILD)/flow/floorplan/downy_vqm.def
GRADE_STAGES := $(MAKE) --no-print-directory VQM_GRADE=1100 FLOW_BUILD=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_NETLIST) \
  FLOW_PIN_REFERENCE=$(GRADE_PIN_REFERENCE)

.PHONY: grade-design grade-place grade-route grade-finish grade-views
grade-design: $(GRADE_DESIGN)
grade-place: $(GRADE_NETLIST) floorplan
	$(GRADE_STAGES) place
grade-route: $(GRADE_NETLIST) floorplan
	$(GRADE_STAGES) route
grade-finish: $(GRADE_NETLIST) floorplan
	$(GRADE_STAGES) finish
grade-views: grade-finish
	$(GRADE_STAGES) views

# Sign-off's lock, design and bench on the grade, for CI: the bench of
# release 1.1 at the grade's core clock
.PHONY: grade-function grade-early
grade-function: $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/grade_function

# Early sign-off on the grade's placed layout
grade-early: grade-place $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) --early $(GRADE_FLOW)/place/downy_vqm.def -j $(THREADS) --out $(BUILD)/signoff/grade_early

include grade/checks.mk

# Worst path of each budget group at SS on the final layouts of release 1.1
# and of the grade, for the design plan's budget table
BUDGET_PATHS = $(PNR) -exit -threads $(FLOW_THREADS) flow/budget_paths.tcl
.PHONY: budget-paths
budget-paths: eco-finish grade-finish
	FLOW_SDC=constraints/func.sdc BUDGET_ODB=$(ECO_FLOW)/final/downy_vqm.odb BUDGET_SPEF=$(ECO_FLOW)/final/downy_vqm.spef \
	  BUDGET_REPORT=$(ECO_BUILD)/budget_paths.tsv $(BUDGET_PATHS) > $(ECO_BUILD)/budget_paths.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/budget_paths.log; exit 1; }
	VQM_GRADE=1100 FLOW_SDC=constraints/func.sdc BUDGET_ODB=$(GRADE_FLOW)/final/downy_vqm.odb BUDGET_SPEF=$(GRADE_FLOW)/final/downy_vqm.spef \
	  BUDGET_REPORT=$(GRADE_BUILD)/budget_paths.tsv $(BUDGET_PATHS) > $(GRADE_BUILD)/budget_paths.log 2>&1 \
	  || { tail -n 20 $(GRADE_BUILD)/budget_paths.log; exit 1; }
	@column -t $(ECO_BUILD)/budget_paths.tsv $(GRADE_BUILD)/budget_paths.tsv

# Layout picture and the global router's congestion map of the grade
.PHONY: grade-pictures
grade-pictures: grade-finish
	$(PYTHON) scripts/layout_picture.py $(GRADE_FLOW)/final/downy_vqm.def $(GRADE_FLOW)/layout.png
	$(PYTHON) scripts/congestion_map.py $(GRADE_FLOW)/route/downy_vqm.def $(GRADE_FLOW)/route/downy_vqm.guide \
	  $(GRADE_FLOW)/congestion.png

# Leakage of release 1.1, the grade and release 1.3 at each corner, cells and
# macros apart
LEAKAGE_CORNERS := ss tt ff
.PHONY: leakage
leakage: eco-finish grade-finish lp-finish
	@for layout in $(ECO_FLOW):900 $(GRADE_FLOW):1100 $(LP_FLOW):900; do \
	  folder=$${layout%:*}; \
	  for corner in $(LEAKAGE_CORNERS); do \
	    VQM_GRADE=$${layout#*:} FLOW_SDC=constraints/func.sdc LEAKAGE_CORNER=$$corner \
	    LEAKAGE_ODB=$$folder/final/downy_vqm.odb LEAKAGE_SPEF=$$folder/final/downy_vqm.spef \
	    $(PNR) -exit -threads $(FLOW_THREADS) flow/leakage.tcl > $$folder/final/leakage_$$corner.log 2>&1 \
	      || { tail -n 20 $$folder/final/leakage_$$corner.log; exit 1; }; \
	    awk -v where=$$folder -v corner=$$corner '$$1 == "Macro" { macro = $$4 } $$1 == "Total" { total = $$4 } \
	      END { if (total == "") { print "leakage: no total in " where " at " corner; exit 1 } \
	        printf "%s %s: cells %.3f mW, macros %.3f mW\n", where, corner, (total - macro) * 1e3, macro * 1e3 }' \
	      $$folder/final/leakage_$$corner.log || exit 1; \
	  done; \
	done
