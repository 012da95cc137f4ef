# Hand-off views of the routed block

# Hand-off views: an abstract, and a timing view from one session per corner
# (with several corners loaded, every view gets the slow clock-to-output)
VIEWS_DIR := $(FLOW_BUILD)/views
VIEW_CORNERS := ss ff tt
VIEW_FILES := $(VIEWS_DIR)/downy_vqm.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/downy_vqm_$(corner).lib)

$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/abstract.sha,flow/views.tcl $(BACKEND_SCRIPTS) $(FLOW_SDC_FILES) $(FINAL_DIR)/downy_vqm.odb))
$(VIEWS_DIR)/downy_vqm.lef: $(FLOW_BUILD)/stamps/abstract.sha
	$(call backend_stage,views,views,abstract,FLOW_VIEW=abstract)

$(VIEWS_DIR)/downy_vqm_%.lib: $(FLOW_BUILD)/stamps/abstract.sha
	$(call backend_stage,views,views,timing_$*,FLOW_VIEW=$*)

.PHONY: views
views: $(VIEW_FILES)
