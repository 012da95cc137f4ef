# Hand-off views of the routed block

VIEWS_DIR := $(FLOW_BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff

# The timing models are written from the functional constraints, at full clock speed.
VIEW_MODEL_MODE := func

VIEW_LAYOUT_FILES := $(addprefix $(VIEWS_DIR)/downy_vqm,.lef .v .spef _pins.txt)
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/downy_vqm_$(mode).sdc)
VIEW_LIB_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/downy_vqm_$(corner).lib)
VIEW_FILES := $(VIEW_LAYOUT_FILES) $(VIEW_SDC_FILES) $(VIEW_LIB_FILES) $(VIEWS_DIR)/downy_vqm.gds

# Abstract, netlist, parasitics and pin order in one session
$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/views.sha,flow/views.tcl $(BACKEND_SCRIPTS) $(FINAL_DIR)/downy_vqm.odb $(FINAL_DIR)/downy_vqm.spef))
$(VIEW_LAYOUT_FILES) &: $(FLOW_BUILD)/stamps/views.sha
	$(call backend_stage,views,views,layout,FLOW_VIEW=layout)

# Constraints, one session a mode
define view_constraints
$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/views_$(1).sha,constraints/$(1).sdc $(SDC_SHARED) flow/views.tcl $(BACKEND_SCRIPTS)))
$(VIEWS_DIR)/downy_vqm_$(1).sdc: $(FLOW_BUILD)/stamps/views_$(1).sha $(VIEWS_DIR)/downy_vqm.spef
	$$(call backend_stage,views,views,constraints_$(1),FLOW_VIEW=constraints FLOW_VIEW_MODE=$(1) FLOW_SDC=constraints/$(1).sdc)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints,$(mode))))

# Timing models, one session a corner
$(VIEWS_DIR)/downy_vqm_%.lib: $(VIEWS_DIR)/downy_vqm_$(VIEW_MODEL_MODE).sdc $(VIEWS_DIR)/downy_vqm.spef
	$(call backend_stage,views,views,timing_$*,FLOW_VIEW=timing FLOW_VIEW_CORNER=$* FLOW_VIEW_MODE=$(VIEW_MODEL_MODE))

# The SRAM has no layout and stays an empty cell in the GDS, to be filled at the top.
$(VIEWS_DIR)/downy_vqm.gds: $(FINAL_DIR)/downy_vqm.gds
	@mkdir -p $(@D)
	cp $< $@

.PHONY: views
views: $(VIEW_FILES)

# Reserved tracks in the abstract
ABSTRACT_CHECK = $(PYTHON_EXE) scripts/check_abstract.py --settings flow/settings.tcl --def $(FINAL_DIR)/downy_vqm.def --lef
ABSTRACT_CASES := $(VIEWS_DIR)/selftest

.PHONY: check-abstract check-abstract-selftest
check-abstract: $(VIEWS_DIR)/downy_vqm.lef
	$(ABSTRACT_CHECK) $< > $(VIEWS_DIR)/check_abstract.log 2>&1; status=$$?; cat $(VIEWS_DIR)/check_abstract.log; exit $$status

# Bad abstracts, each one fault away from the written one
check-abstract-selftest: $(VIEWS_DIR)/downy_vqm.lef
	$(ABSTRACT_CHECK) $< > /dev/null || { echo "check_abstract rejected $<"; exit 1; }
	rm -rf $(ABSTRACT_CASES)
	$(PYTHON_EXE) scripts/abstract_faults.py $< $(ABSTRACT_CASES)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/solid.lef,check_abstract,solid M6 and M7,M6: reserved tracks closed: \([0-9]*\) of \1$$)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/rulewidth.lef,check_abstract,strips without DESIGNRULEWIDTH,M7: reserved tracks closed: \([0-9]*\) of \1$$)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/bridged.lef,check_abstract,one M7 opening bridged,M7: reserved tracks closed: 1 of)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/narrow.lef,check_abstract,one M6 opening 1 nm narrow,M6: reserved tracks closed: 1 of)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/gap.lef,check_abstract,one M7 strip missing,M7: other tracks left open: 3 of)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/notch.lef,check_abstract,an M6 strip across the notch,M6: shapes outside the L: 1$$)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/inset.lef,check_abstract,M4 and M5 inset on each leg,M4: open inside the L beyond the openings: [0-9.]* um2 within x [0-9.]* to [0-9.]* and y 70.640 to 70.840 um$$)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/north.lef,check_abstract,an M4 band along the north edge,M4: open along the edges (within 1.000 um) beyond the openings: north 141.480 um)
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/overlap_first.lef,check_abstract,the footprint first in the OBS,OVERLAP is the last layer of the OBS: OVERLAP M1 )
	$(call reject,$(ABSTRACT_CHECK) $(ABSTRACT_CASES)/missing.lef,check_abstract,a missing abstract,missing file)
