# Release 2.0: release 1.4's function in the rectangular slot
#
# A fresh synthesis of release 1.4's patched copy with the status merge that
# keeps a bank's replies in order with its records (rect/status.patch), laid
# out in a rectangle of its own with its own pins, regions, grid and spare
# clusters. VQM_LAYOUT=rect chooses its values in the layout settings. The
# pins keep release 1.0.1's order along each edge, read from that release's
# floorplan.

RECT_BUILD := $(BUILD)/rect
RECT_SRC := $(RECT_BUILD)/src
RECT_FLOW := $(RECT_BUILD)/flow
RECT_VIEWS := $(RECT_FLOW)/views
RECT_FINAL := $(RECT_FLOW)/final
RECT_PATCHES := rect/status.patch
RECT_RTL_FILES := $(addprefix $(RECT_SRC)/,$(RTL_FILES))
RECT_DESIGN := $(RECT_BUILD)/design.json
RECT_CONFIG := signoff/downy_vqm_rect.toml
RECT_PIN_ORDER := $(BUILD)/flow/floorplan/downy_vqm.def

# Patched copy: release 1.4's copy, then the derivative's own patches
$(eval $(call content_stamp,$(RECT_BUILD)/stamps/src.sha,$(ECO_COPIED) $(ECO_PATCHES) $(LP_PATCHES) $(PAUSE_PATCHES) $(RECT_PATCHES)))
$(RECT_BUILD)/src.done: $(RECT_BUILD)/stamps/src.sha $(PAUSE_BUILD)/src.done
	rm -rf $(RECT_SRC)
	mkdir -p $(RECT_SRC)
	cp -a $(PAUSE_SRC)/. $(RECT_SRC)
	$(call apply_patches,$(RECT_SRC),$(RECT_PATCHES))
	touch $@

$(RECT_RTL_FILES): $(RECT_BUILD)/src.done

$(RECT_DESIGN): design.json scripts/make_design.py $(RECT_BUILD)/src.done
	@mkdir -p $(@D)
	$(PYTHON) scripts/make_design.py --source $(RECT_SRC) --output $@

include tools/rect_synth.mk

RECT_STAGES := $(MAKE) --no-print-directory VQM_LAYOUT=rect FLOW_BUILD=$(RECT_FLOW) FLOW_NETLIST=$(RECT_NETLIST) \
  FLOW_PIN_ORDER=$(RECT_PIN_ORDER)

.PHONY: rect-source rect-design rect-floorplan rect-place rect-groute rect-route rect-finish rect-views
rect-source: $(RECT_BUILD)/src.done
rect-design: $(RECT_DESIGN)
rect-floorplan: $(RECT_NETLIST) floorplan
	$(RECT_STAGES) floorplan
rect-place: $(RECT_NETLIST) floorplan
	$(RECT_STAGES) place
rect-groute: $(RECT_NETLIST) floorplan
	$(RECT_STAGES) groute
rect-route: $(RECT_NETLIST) floorplan
	$(RECT_STAGES) route
rect-finish: $(RECT_NETLIST) floorplan
	$(RECT_STAGES) finish
rect-views: rect-finish
	$(RECT_STAGES) views

.PHONY: rect-function rect-early
rect-function: $(RECT_DESIGN)
	signoff run $(RECT_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/rect_function

rect-early: rect-place $(RECT_DESIGN)
	signoff run $(RECT_CONFIG) --early $(RECT_FLOW)/place/downy_vqm.def -j $(THREADS) --out $(BUILD)/signoff/rect_early

# Layout picture with the spare cells marked, and the congestion map
.PHONY: rect-pictures rect-place-pictures
rect-pictures: rect-finish
	$(PYTHON) scripts/layout_picture.py $(RECT_FINAL)/downy_vqm.def $(RECT_FLOW)/layout.png --highlight spare_
	$(PYTHON) scripts/congestion_map.py $(RECT_FLOW)/route/downy_vqm.def $(RECT_FLOW)/route/downy_vqm.guide \
	  $(RECT_FLOW)/congestion.png
rect-place-pictures: rect-groute
	$(PYTHON) scripts/layout_picture.py $(RECT_FLOW)/place/downy_vqm.def $(RECT_FLOW)/place.png --highlight spare_
	$(PYTHON) scripts/congestion_map.py $(RECT_FLOW)/place/downy_vqm.def $(RECT_FLOW)/groute/downy_vqm.guide \
	  $(RECT_FLOW)/groute_congestion.png

include rect/checks.mk
include rect/tests.mk

# Worst path of each budget group at SS on the final layout, with the paths
# that the rectangle stretches: the profile copies and the crossbar to banks
# 3 and 7, and banks 0 and 4 to the status merge
.PHONY: rect-budget-paths
rect-budget-paths: rect-finish
	FLOW_SDC=constraints/func.sdc BUDGET_ODB=$(RECT_FINAL)/downy_vqm.odb BUDGET_SPEF=$(RECT_FINAL)/downy_vqm.spef \
	  BUDGET_REPORT=$(RECT_BUILD)/budget_paths.tsv $(BUDGET_PATHS) > $(RECT_BUILD)/budget_paths.log 2>&1 \
	  || { tail -n 20 $(RECT_BUILD)/budget_paths.log; exit 1; }
	@column -t $(RECT_BUILD)/budget_paths.tsv
