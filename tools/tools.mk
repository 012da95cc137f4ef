# Tool commands, synthesis and equivalence for the top Makefile

SYNTHESIZER ?= gatesyn
PNR ?= laypnr
SIMULATOR ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3

# Commands that the preflight looks for before make signoff
TOOL_COMMANDS = $(SYNTHESIZER) $(PNR) $(SIMULATOR) $(EQCHECK)

TOOL_THREADS ?= 4
SYNTH_DIR := $(BUILD)/flow/synth
EQCHECK_DIR := $(BUILD)/flow/eqcheck
TOP := downy_vqm

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow-corner libraries
# Run-time copies are unpacked under build/, so that every tool reads the same
# plain Liberty. SLVT is offered to synthesis too; its share is checked after
# placement against the specification's limit of 32% of cells.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= RVT LVT SLVT
LIB_COPY_DIR := $(SYNTH_DIR)/lib
vt_libs = $(foreach vt,$(1),$(foreach group,SIMPLE INVBUF AO OA SEQ,$(LIB_COPY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS.lib))
CELL_LIBS := $(call vt_libs,$(SYNTH_VT))
MACRO_LIBS := $(LIB_COPY_DIR)/fakeregfile_128x64.lib
SYNTH_LIBS := $(CELL_LIBS) $(MACRO_LIBS)

$(LIB_COPY_DIR)/asap7sc7p5t_%_SS.lib:
	@mkdir -p $(@D)
	src=$$(ls $(ASAP7_LIB_DIR)/asap7sc7p5t_$*_SS_nldm_*.lib* | head -1) && \
	case $$src in *.gz) gunzip -c $$src > $@.tmp ;; *) cp $$src $@.tmp ;; esac && mv $@.tmp $@

$(LIB_COPY_DIR)/fakeregfile_128x64.lib: $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
	@mkdir -p $(@D)
	cp $< $@

.PHONY: libs
libs: $(SYNTH_LIBS)

# Synthesis
# The bank-count study (NUM_BANKS=4) goes to a folder of its own and never
# replaces the flow's netlist.
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_BANKS4 := $(SYNTH_DIR)/banks4/$(TOP).v

$(SYNTH_NETLIST): SYNTH_PARAMS :=
$(SYNTH_BANKS4): SYNTH_PARAMS := NUM_BANKS=4

$(eval $(call content_stamp,$(SYNTH_DIR)/stamps/synth.sha,$(RTL_FILES) $(SYNTH_SDC) $(SDC_SHARED) tools/synth.tcl $(SYNTH_LIBS)))
$(SYNTH_NETLIST) $(SYNTH_BANKS4): $(SYNTH_DIR)/stamps/synth.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/stages $(@D)/reports
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(@D) SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIZER) --run-record $(@D)/run.json tools/synth.tcl \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-04|PROOF-001" $(@D)/synth.log || true

# Synthesis of a patched copy with the same script and libraries
# $(1) output folder, $(2) RTL files, $(3) environment: the grade (VQM_GRADE),
# the aim (SYNTH_AIM, the share of the period that the build aims at) and
# cells to bar (SYNTH_DONT_USE), $(4) the file that sets them
define synth_copy
$(call content_stamp,$(1)/stamps/synth.sha,$(2) $(SYNTH_SDC) $(SDC_SHARED) tools/synth.tcl $(SYNTH_LIBS) $(4))
$(1)/$(TOP).v: $(1)/stamps/synth.sha
	@mkdir -p $$(@D)
	rm -rf $$(@D)/stages $$(@D)/reports
	$(3) SYNTH_TOP=$(TOP) SYNTH_FILES="$(2)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$$(@D) SYNTH_PARAMS= \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIZER) --run-record $$(@D)/run.json tools/synth.tcl \
	  > $$(@D)/synth.log 2>&1 || { tail -30 $$(@D)/synth.log; exit 1; }
	@grep -E "FLOW-04|PROOF-001" $$(@D)/synth.log || true
endef

.PHONY: synth synth-banks4
synth: $(SYNTH_NETLIST)
synth-banks4: $(SYNTH_BANKS4)

# Ideal-clock timing of the synthesized netlist, cells only
SYNTH_TIMING_DIR := $(SYNTH_DIR)/timing

.PHONY: synth-timing
synth-timing: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_TIMING_DIR)
	TIMING_LIBS="$(SYNTH_LIBS)" TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_TOP=$(TOP) \
	TIMING_SDC=$(SYNTH_SDC) TIMING_OUT=$(SYNTH_TIMING_DIR) \
	$(PNR) -no_init -exit -threads $(TOOL_THREADS) tools/synth_timing.tcl \
	  > $(SYNTH_TIMING_DIR)/timing.log 2>&1 || { tail -20 $(SYNTH_TIMING_DIR)/timing.log; exit 1; }
	@cat $(SYNTH_TIMING_DIR)/wns.txt $(SYNTH_TIMING_DIR)/tns.txt

# Equivalence of the flow's latest netlist with the RTL
# EQ_NETLIST=place proves the placed, scan-stitched netlist instead. The
# checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Scan outputs are taken off both
# sides and scan_en is held at 0, so the check is of functional mode.
EQ_NETLIST ?= synth
EQ_CANDIDATE_synth := $(SYNTH_NETLIST)
EQ_CANDIDATE_place := $(BUILD)/flow/place/$(TOP).v
EQ_CANDIDATE := $(EQ_CANDIDATE_$(EQ_NETLIST))
EQ_BUDGET_S ?= 3600
# The grade proves its own netlists against release 1.1's patched RTL.
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_HINTS ?= $(SYNTH_DIR)/stages

# Tap cells have no Liberty view and no logic, so the checker drops them.
EQ_IGNORED_CELLS_place := TAPCELL_ASAP7_75t_R
EQ_IGNORED_CELLS := $(EQ_IGNORED_CELLS_$(EQ_NETLIST))

# Every Vt at the slow corner, since the flow's repair may use any of them
EQ_LIBS := $(call vt_libs,RVT LVT SLVT) $(MACRO_LIBS)

.PHONY: eqcheck
eqcheck: $(EQ_LIBS) $(if $(filter synth,$(EQ_NETLIST)),$(SYNTH_NETLIST))
	@test -f $(EQ_CANDIDATE) || { echo "eqcheck: no netlist at $(EQ_CANDIDATE)"; exit 1; }
	mkdir -p $(EQCHECK_DIR)
	rm -rf $(EQCHECK_DIR)/$(EQ_NETLIST)
	mkdir -p $(EQCHECK_DIR)/$(EQ_NETLIST)/in
	$(SYNTHESIZER) ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/$(EQ_NETLIST)/in/ref.found \
	  -o $(EQCHECK_DIR)/$(EQ_NETLIST)/in/ref.v $(EQ_RTL_FILES) \
	  > $(EQCHECK_DIR)/$(EQ_NETLIST)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/$(EQ_NETLIST)/ref.log; exit 1; }
	$(PYTHON) tools/drop_ports.py --top $(TOP) --port scan_out \
	  $(EQ_CANDIDATE) $(EQCHECK_DIR)/$(EQ_NETLIST)/in/net.v
	if [ -n "$(EQ_HINTS)" ] && [ -d "$(EQ_HINTS)" ]; then cp -r $(EQ_HINTS) $(EQCHECK_DIR)/$(EQ_NETLIST)/in/stages; fi
	$(PYTHON) tools/eqcheck_job.py --top $(TOP) --budget $(EQ_BUDGET_S) --threads $(TOOL_THREADS) \
	  --clock core_clk --clock fab_clk --const scan_en=0 $(addprefix --ignore ,$(EQ_IGNORED_CELLS)) \
	  --libs "$(realpath $(EQ_LIBS))" --hints in/stages --folder $(EQCHECK_DIR)/$(EQ_NETLIST) \
	  > $(EQCHECK_DIR)/$(EQ_NETLIST)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/$(EQ_NETLIST)) && \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

# Tool-neutral name for the equivalence check, used by the top Makefile
.PHONY: equivalence
equivalence: eqcheck
