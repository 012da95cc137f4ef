# Release 1.4: the request pause as a change of release 1.3.1's metal layers
#
# The change (pause/eco/patch.sv, bound to the base netlist by
# pause/eco/binding.txt) is synthesized onto the spare cells' functions,
# mapped onto free spares, and only its nets are routed, on M2 to M5, while
# every other wire is held. The result is the ECO stage database of
# build/pause/flow, from which the release's finish and view stages run.

PAUSE_FLOW := $(PAUSE_BUILD)/flow
PAUSE_ECO := $(PAUSE_BUILD)/eco
PAUSE_BASE := $(SPARES_FLOW)/final
PAUSE_VIEWS := $(PAUSE_FLOW)/views
SPARE_REACH := $(shell sed -n 's/^set spare_distance \([0-9.]*\).*/\1/p' flow/settings.tcl)
ECO_CELL_LIBS := $(filter-out %fakeregfile_128x64.lib,$(FLOW_LIBS_SS))
PAUSE_ECO_SCRIPTS := pause/eco/binding.txt pause/eco/edit.tcl pause/eco/route_held.tcl pause/eco/load.tcl \
  scripts/eco_spares.py scripts/def_hold.py

$(PAUSE_ECO)/spares.lib: $(PAUSE_BASE)/downy_vqm.def scripts/eco_spares.py scripts/liberty_subset.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_subset.py --name spares --output $@ \
	  --cells "$$($(PYTHON) scripts/eco_spares.py --def $(PAUSE_BASE)/downy_vqm.def --cells)" $(ECO_CELL_LIBS)

include tools/pause_eco_synth.mk

# Map, edit, route the changed nets, splice, and load as the ECO stage
PAUSE_MAP = $(PYTHON) scripts/eco_spares.py --def $(PAUSE_BASE)/downy_vqm.def --change $(PAUSE_ECO)/patch.v \
  --binding pause/eco/binding.txt --liberty $(ECO_CELL_LIBS) --reach $(SPARE_REACH)
PAUSE_ECO_STEP = @start=$$(date +%s); ECO_DIR=$(PAUSE_ECO) ECO_BASE=$(PAUSE_BASE)/downy_vqm.odb HOLD_DIR=$(PAUSE_ECO) \
  FLOW_BUILD=$(PAUSE_FLOW) VQM_LAYOUT=spares $(PNR) -exit -threads $(FLOW_THREADS) pause/eco/$(1).tcl \
  > $(PAUSE_ECO)/$(1).log 2>&1 || { tail -n 20 $(PAUSE_ECO)/$(1).log; echo "$(1) failed, see $(PAUSE_ECO)/$(1).log"; exit 1; }; \
  echo "pause eco $(1): $$(( $$(date +%s) - start )) s"

ifneq ($(FLOW_BUILD),$(PAUSE_FLOW))
$(eval $(call content_stamp,$(PAUSE_ECO)/stamps/eco.sha,$(PAUSE_ECO_SCRIPTS) $(BACKEND_SCRIPTS) $(PAUSE_ECO)/patch.v \
  $(PAUSE_BASE)/downy_vqm.def $(PAUSE_BASE)/downy_vqm.odb))
$(PAUSE_FLOW)/eco/downy_vqm.odb: $(PAUSE_ECO)/stamps/eco.sha
	@test -n "$(SPARE_REACH)" || { echo "flow/settings.tcl sets no spare_distance"; exit 1; }
	$(PAUSE_MAP) --edits $(PAUSE_ECO)/edits.txt --nets $(PAUSE_ECO)/nets.txt --report $(PAUSE_ECO)/changes.txt
	$(call PAUSE_ECO_STEP,edit)
	$(PYTHON) scripts/def_hold.py hold --def-in $(PAUSE_ECO)/edited.def --nets $(PAUSE_ECO)/nets.txt \
	  --def-out $(PAUSE_ECO)/held.def
	$(call PAUSE_ECO_STEP,route_held)
	$(PYTHON) scripts/def_hold.py splice --def-in $(PAUSE_ECO)/edited.def --nets $(PAUSE_ECO)/nets.txt \
	  --routed $(PAUSE_ECO)/routed.def --def-out $(PAUSE_ECO)/spliced.def
	$(call PAUSE_ECO_STEP,load)
	@base=$$(grep -c '^violation type' $(PAUSE_ECO)/base_drc.rpt); now=$$(grep -c '^violation type' $(PAUSE_ECO)/drc.rpt); \
	echo "pause eco: router's rule check $$base before, $$now after"; test $$now -le $$base
endif

PAUSE_STAGES := $(MAKE) --no-print-directory VQM_LAYOUT=spares FLOW_BUILD=$(PAUSE_FLOW) -o $(PAUSE_FLOW)/eco/downy_vqm.odb

# The base is built in its own make first, so its final files exist here.
.PHONY: pause-eco pause-finish pause-views pause-eco-selftest
pause-eco: spares-finish
	$(MAKE) --no-print-directory $(PAUSE_FLOW)/eco/downy_vqm.odb
pause-finish: pause-eco
	$(PAUSE_STAGES) finish
pause-views: pause-finish
	$(PAUSE_STAGES) views

# The mapping must refuse a change that has no free spare within reach, here
# with every spare near the configuration unit's registers already used, and
# a binding whose function no net of the base computes.
PAUSE_ECO_CASES := $(PAUSE_ECO)/cases
pause-eco-selftest: pause-eco
	@mkdir -p $(PAUSE_ECO_CASES)
	$(PYTHON) scripts/eco_spares.py --def $(PAUSE_BASE)/downy_vqm.def --near u_config. --within $(SPARE_REACH) \
	  > $(PAUSE_ECO_CASES)/used.txt
	@echo "pause-eco-selftest: $$(wc -w < $(PAUSE_ECO_CASES)/used.txt) spares near vqm_config taken as used"
	$(call reject,$(PAUSE_MAP) --used $(PAUSE_ECO_CASES)/used.txt --edits $(PAUSE_ECO_CASES)/edits.txt \
	  --nets $(PAUSE_ECO_CASES)/nets.txt --report $(PAUSE_ECO_CASES)/changes.txt,eco_spares,spares near vqm_config used,no free .* spare within)
	sed 's/u_rd_to_wr.q\[0\]")) *$$/u_rd_to_wr.q[1]"))/' pause/eco/binding.txt > $(PAUSE_ECO_CASES)/binding.txt
	$(call reject,$(PYTHON) scripts/eco_spares.py --def $(PAUSE_BASE)/downy_vqm.def --change $(PAUSE_ECO)/patch.v \
	  --binding $(PAUSE_ECO_CASES)/binding.txt --liberty $(ECO_CELL_LIBS) --reach $(SPARE_REACH) \
	  --edits $(PAUSE_ECO_CASES)/edits.txt --nets $(PAUSE_ECO_CASES)/nets.txt --report $(PAUSE_ECO_CASES)/changes.txt,eco_spares,a wrong full function,fifo_full: 0 nets compute)


# Layout picture: every spare marked white, the ones the change uses red
.PHONY: pause-pictures
pause-pictures: pause-finish
	sed -n 's/^spare \([^ ]*\) .*/\1/p' $(PAUSE_ECO)/changes.txt > $(PAUSE_ECO)/used_spares.txt
	$(PYTHON) scripts/layout_picture.py --highlight spare_ --used $(PAUSE_ECO)/used_spares.txt \
	  $(PAUSE_FLOW)/final/downy_vqm.def $(PAUSE_FLOW)/layout.png
include pause/checks.mk
