# Layout flow after placement: clock tree, routing, fill and GDS, hand-off views

FLOW_BUILD ?= $(BUILD)/flow
FLOW_SDC ?= constraints/func.sdc
# Placement and routing repeat exactly only at one thread count, so every
# layout stage takes the one in the layout settings.
FLOW_THREADS := $(shell sed -n 's/^set threads \([0-9]*\).*/\1/p' flow/settings.tcl)
BACKEND_SCRIPTS := flow/backend.tcl flow/common.tcl flow/settings.tcl
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# Liberty by corner
# The first file read sets the units, so the macro's view (ns, pF) comes last.
# The macro has a typical view only, which serves every corner.
BACKEND_PLATFORM := $(FLOW_HOME)/platforms/asap7
BACKEND_LIB_DIR := $(BACKEND_PLATFORM)/lib/NLDM
backend_libs = $(filter-out %_250407.lib.gz,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(foreach vt,RVT LVT SLVT,$(wildcard $(BACKEND_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) \
  $(BACKEND_LIB_DIR)/fakeregfile_128x64.lib

export FLOW_LIBS_SS := $(call backend_libs,SS)
export FLOW_LIBS_FF := $(call backend_libs,FF)
export FLOW_LIBS_TT := $(call backend_libs,TT)
export FLOW_BUILD FLOW_SDC

# The router's clock layer range misses the trunk nets into clock gates. The
# tool settings may name a Tcl hook that holds them to M6 and M7 with the
# router's own per-net command (see route.tcl).
FLOW_ROUTE_HOOK ?=
export FLOW_ROUTE_HOOK

# One stage script in one session, with its log and wall time
# $(1) build folder, $(2) script, $(3) log name, $(4) environment
define backend_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@start=$$(date +%s); \
	$(4) $(PNR) -exit -threads $(FLOW_THREADS) flow/$(2).tcl > $(FLOW_BUILD)/$(1)/$(3).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(3).log; echo "$(3) failed, see $(FLOW_BUILD)/$(1)/$(3).log"; exit 1; }; \
	echo "$(3): $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/$(1)/$(3).time
endef

# Clock tree and timing repair
$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/cts.sha,flow/cts.tcl $(BACKEND_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/place/downy_vqm.odb))
$(FLOW_BUILD)/cts/downy_vqm.odb: $(FLOW_BUILD)/stamps/cts.sha
	$(call backend_stage,cts,cts,cts)

# Global route, which stops the flow on overflow, then detailed route
$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/route_global.sha,flow/route.tcl $(BACKEND_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_ROUTE_HOOK) $(FLOW_BUILD)/cts/downy_vqm.odb))
$(FLOW_BUILD)/route/downy_vqm_global.odb: $(FLOW_BUILD)/stamps/route_global.sha
	$(call backend_stage,route,route,global_route,FLOW_ROUTE_STEP=global)

$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/route_detailed.sha,flow/route.tcl $(BACKEND_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_ROUTE_HOOK) $(FLOW_BUILD)/route/downy_vqm_global.odb))
$(FLOW_BUILD)/route/downy_vqm.odb: $(FLOW_BUILD)/stamps/route_detailed.sha
	$(call backend_stage,route,route,detailed_route,FLOW_ROUTE_STEP=detailed)

# ECO on the routed database: trunk wires below M6, then timing misses
ECO_SCRIPTS := flow/eco.tcl scripts/check_dfm.py scripts/defwires.py scripts/defread.py
$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/eco.sha,$(ECO_SCRIPTS) $(BACKEND_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_ROUTE_HOOK) $(FLOW_BUILD)/route/downy_vqm.odb))
$(FLOW_BUILD)/eco/downy_vqm.odb: $(FLOW_BUILD)/stamps/eco.sha
	$(call backend_stage,eco,eco,eco,PYTHON_EXE=$(PYTHON_EXE))
	@cat $(FLOW_BUILD)/eco/eco.rpt

# Fill, final database, DEF, netlist and parasitics
FINAL_DIR := $(FLOW_BUILD)/final
$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/finish.sha,flow/finish.tcl $(BACKEND_SCRIPTS) $(FLOW_SDC_FILES) $(FLOW_BUILD)/eco/downy_vqm.odb))
$(FINAL_DIR)/downy_vqm.odb $(FINAL_DIR)/downy_vqm.def &: $(FLOW_BUILD)/stamps/finish.sha
	$(call backend_stage,final,finish,finish)

# GDS: the DEF streamed with the cells' layouts and the platform's layer map.
# The SRAM has no layout, so it stays an empty cell, a black box for the decks.
# The LEF paths in the technology file count from the DEF's folder.
BACKEND_LEFS := $(BACKEND_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(BACKEND_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(BACKEND_PLATFORM)/lef/fakeregfile_128x64.lef
BACKEND_GDS := $(foreach vt,R L SL,$(BACKEND_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/downy_vqm.lyt: $(BACKEND_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BACKEND_LEFS) --reference-dir $(FINAL_DIR)

$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/gds.sha,$(FINAL_DIR)/downy_vqm.def $(FINAL_DIR)/downy_vqm.lyt))
$(FINAL_DIR)/downy_vqm.gds: $(FLOW_BUILD)/stamps/gds.sha
	GDS_ALLOW_EMPTY='fakeregfile_128x64' $(KLAYOUT) -zz -rd design_name=downy_vqm \
	  -rd in_def=$(FINAL_DIR)/downy_vqm.def -rd in_files="$(BACKEND_GDS)" -rd seal_file= \
	  -rd out_file=$(FINAL_DIR)/downy_vqm.tmp.gds -rd tech_file=$(FINAL_DIR)/downy_vqm.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(FINAL_DIR)/gds.log; echo "GDS merge failed"; exit 1; }
	@if grep -q "\[ERROR\]" $(FINAL_DIR)/gds.log; then grep "\[ERROR\]" $(FINAL_DIR)/gds.log; exit 1; fi
	mv $(FINAL_DIR)/downy_vqm.tmp.gds $@

.PHONY: cts route-global route eco finish signoff-files
cts: $(FLOW_BUILD)/cts/downy_vqm.odb
route-global: $(FLOW_BUILD)/route/downy_vqm_global.odb
route: $(FLOW_BUILD)/route/downy_vqm.odb
eco: $(FLOW_BUILD)/eco/downy_vqm.odb
finish: $(FINAL_DIR)/downy_vqm.odb $(FINAL_DIR)/downy_vqm.gds
signoff-files: $(FINAL_DIR)/downy_vqm.def $(FINAL_DIR)/downy_vqm.gds
