# Release 1.3.1: release 1.3 with spare cells
#
# A new layout of release 1.3's netlist in release 1.3's outline, pins and
# grid, with clusters of spare cells fixed at placement. VQM_LAYOUT=spares
# chooses its values in the layout settings.

SPARES_BUILD := $(BUILD)/spares
SPARES_FLOW := $(SPARES_BUILD)/flow
SPARES_VIEWS := $(SPARES_FLOW)/views
SPARES_FINAL := $(SPARES_FLOW)/final
SPARES_CONFIG := signoff/downy_vqm_lp-spares.toml

SPARES_STAGES := $(MAKE) --no-print-directory VQM_LAYOUT=spares FLOW_BUILD=$(SPARES_FLOW) FLOW_NETLIST=$(LP_NETLIST) \
  FLOW_PIN_REFERENCE=$(GRADE_PIN_REFERENCE)

.PHONY: spares-place spares-route spares-finish spares-views
spares-place: $(LP_NETLIST) floorplan
	$(SPARES_STAGES) place
spares-route: $(LP_NETLIST) floorplan
	$(SPARES_STAGES) route
spares-finish: $(LP_NETLIST) floorplan
	$(SPARES_STAGES) finish
spares-views: spares-finish
	$(SPARES_STAGES) views

# Early sign-off on the placed layout, with release 1.3's design
.PHONY: spares-early
spares-early: spares-place $(LP_DESIGN)
	signoff run $(SPARES_CONFIG) --early $(SPARES_FLOW)/place/downy_vqm.def -j $(THREADS) --out $(BUILD)/signoff/spares_early

# Layout picture with the spare cells marked, and the congestion map
.PHONY: spares-pictures
spares-pictures: spares-finish
	$(PYTHON) scripts/layout_picture.py $(SPARES_FINAL)/downy_vqm.def $(SPARES_FLOW)/layout.png --highlight spare_
	$(PYTHON) scripts/congestion_map.py $(SPARES_FLOW)/route/downy_vqm.def $(SPARES_FLOW)/route/downy_vqm.guide \
	  $(SPARES_FLOW)/congestion.png
include spares/checks.mk
include spares/tests.mk
