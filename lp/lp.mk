# Release 1.3: gated macro clocks, a low-power 900 MHz layout of release 1.1
#
# A new layout of release 1.1's sources with lp/rtl.patch applied after the
# ECO's patches, in release 1.0.1's outline and pins. Every stage runs the
# release's own flow scripts and settings in a build folder of its own.

LP_BUILD := $(BUILD)/lp
LP_SRC := $(LP_BUILD)/src
LP_FLOW := $(LP_BUILD)/flow
LP_VIEWS := $(LP_FLOW)/views
LP_PATCHES := lp/rtl.patch
LP_RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_DESIGN := $(LP_BUILD)/design.json
LP_CONFIG := signoff/downy_vqm_lp.toml

ifdef VQM_LAYOUT
export VQM_LAYOUT
endif

# Patched copy: release 1.1's copy, then the gating patch
$(eval $(call content_stamp,$(LP_BUILD)/stamps/src.sha,$(ECO_COPIED) $(ECO_PATCHES) $(LP_PATCHES)))
$(LP_BUILD)/src.done: $(LP_BUILD)/stamps/src.sha $(ECO_BUILD)/src.done
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -a $(ECO_SRC)/. $(LP_SRC)
	$(call apply_patches,$(LP_SRC),$(LP_PATCHES))
	touch $@

$(LP_RTL_FILES): $(LP_BUILD)/src.done

$(LP_DESIGN): design.json scripts/make_design.py $(LP_BUILD)/src.done
	@mkdir -p $(@D)
	$(PYTHON) scripts/make_design.py --source $(LP_SRC) --output $@

include tools/lp_synth.mk

# Layout: the release's stages in the release's own folder, with release
# 1.0.1's pins, and VQM_LAYOUT=lp choosing its values in the layout settings
LP_STAGES := $(MAKE) --no-print-directory VQM_LAYOUT=lp FLOW_BUILD=$(LP_FLOW) FLOW_NETLIST=$(LP_NETLIST) \
  FLOW_PIN_REFERENCE=$(GRADE_PIN_REFERENCE)

.PHONY: lp-source lp-design lp-place lp-route lp-finish lp-views
lp-source: $(LP_BUILD)/src.done
lp-design: $(LP_DESIGN)
lp-place: $(LP_NETLIST) floorplan
	$(LP_STAGES) place
lp-route: $(LP_NETLIST) floorplan
	$(LP_STAGES) route
lp-finish: $(LP_NETLIST) floorplan
	$(LP_STAGES) finish
lp-views: lp-finish
	$(LP_STAGES) views

# Sign-off's lock, design and bench on the release, for CI: release 1.1's
# bench on the gated RTL
.PHONY: lp-function lp-early
lp-function: $(LP_DESIGN)
	signoff run $(LP_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/lp_function

lp-early: lp-place $(LP_DESIGN)
	signoff run $(LP_CONFIG) --early $(LP_FLOW)/place/downy_vqm.def -j $(THREADS) --out $(BUILD)/signoff/lp_early

# Layout picture and the global router's congestion map
.PHONY: lp-pictures
lp-pictures: lp-finish
	$(PYTHON) scripts/layout_picture.py $(LP_FLOW)/final/downy_vqm.def $(LP_FLOW)/layout.png
	$(PYTHON) scripts/congestion_map.py $(LP_FLOW)/route/downy_vqm.def $(LP_FLOW)/route/downy_vqm.guide \
	  $(LP_FLOW)/congestion.png
include lp/checks.mk
include lp/tests.mk
