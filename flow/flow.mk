# Layout flow: one script and one database per stage

include tools/pnr.mk

FLOW_BUILD ?= $(BUILD)/flow
FLOW_NETLIST ?= $(FLOW_BUILD)/synth/downy_vqm.v
FLOW_SDC ?= constraints/func.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl
# Every stage reads the constraints, and they source the shared settings.
FLOW_SDC_FILES = $(FLOW_SDC) $(SDC_SHARED)
OPENROAD ?= openroad
PYTHON ?= python3

export FLOW_BUILD FLOW_NETLIST FLOW_SDC

# Run one stage script, keep its log and its wall time
define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@start=$$(date +%s); \
	$(PNR) -exit flow/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/$(1)/$(1).log; echo "$(1) failed, see $(FLOW_BUILD)/$(1)/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(FLOW_BUILD)/$(1)/runtime.txt
endef

# A speed grade copies release 1.0.1's pins from the DEF that FLOW_PIN_REFERENCE names.
FLOW_PIN_REFERENCE ?=
# A derivative in an outline of its own places its pins in the order that
# they have along each edge in the DEF that FLOW_PIN_ORDER names.
FLOW_PIN_ORDER ?=
export FLOW_PIN_REFERENCE FLOW_PIN_ORDER
$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/floorplan.sha,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOW_PIN_REFERENCE) $(FLOW_PIN_ORDER)))
$(FLOW_BUILD)/floorplan/downy_vqm.odb: $(FLOW_BUILD)/stamps/floorplan.sha
	$(call run_stage,floorplan)

$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/pdn.sha,flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(FLOW_BUILD)/floorplan/downy_vqm.odb))
$(FLOW_BUILD)/pdn/downy_vqm.odb: $(FLOW_BUILD)/stamps/pdn.sha
	$(call run_stage,pdn)

$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/scan.sha,flow/scan.tcl flow/spares.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(FLOW_BUILD)/pdn/downy_vqm.odb))
$(FLOW_BUILD)/scan/downy_vqm.odb: $(FLOW_BUILD)/stamps/scan.sha
	$(call run_stage,scan)

$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/place.sha,flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(FLOW_BUILD)/scan/downy_vqm.odb))
$(FLOW_BUILD)/place/downy_vqm.odb: $(FLOW_BUILD)/stamps/place.sha
	$(call run_stage,place)

$(eval $(call content_stamp,$(FLOW_BUILD)/stamps/groute.sha,flow/groute.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES) $(FLOW_BUILD)/place/downy_vqm.odb))
$(FLOW_BUILD)/groute/downy_vqm.odb: $(FLOW_BUILD)/stamps/groute.sha
	$(call run_stage,groute)
	$(PYTHON) scripts/cut_report.py $(FLOW_BUILD)/place/downy_vqm.def $(FLOW_BUILD)/groute/downy_vqm.guide \
	  | tee $(FLOW_BUILD)/groute/cut.rpt

.PHONY: floorplan pdn scan place groute flow-images check-floorplan check-floorplan-selftest
floorplan: $(FLOW_BUILD)/floorplan/downy_vqm.odb
pdn: $(FLOW_BUILD)/pdn/downy_vqm.odb
scan: $(FLOW_BUILD)/scan/downy_vqm.odb
place: $(FLOW_BUILD)/place/downy_vqm.odb
groute: $(FLOW_BUILD)/groute/downy_vqm.odb

# The layout picture comes from OpenROAD's viewer, which reads the DEF; the
# congestion map is drawn from the router's guides.
flow-images: $(FLOW_BUILD)/groute/downy_vqm.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/images.tcl > $(FLOW_BUILD)/images.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/images.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(FLOW_BUILD)/groute/downy_vqm.def $(FLOW_BUILD)/groute/downy_vqm.guide \
	  $(FLOW_BUILD)/congestion.png
	@ls -l $(FLOW_BUILD)/layout.png $(FLOW_BUILD)/congestion.png

check-floorplan: $(FLOW_BUILD)/place/downy_vqm.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/place/downy_vqm.def \
	  --settings flow/settings.tcl --scan-log $(FLOW_BUILD)/scan/scan.log

# Each bad case must be rejected with the FAIL line of each rule it breaks.
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl --def
check-floorplan-selftest:
	$(call reject,$(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def,check_floorplan,tests/cases/floorplan_bad.def,die is the six-vertex L)
	$(call reject,$(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def,check_floorplan,tests/cases/floorplan_bad.def,no component in the notch)
	$(call reject,$(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def,check_floorplan,tests/cases/floorplan_bad.def,every pin on its edge at M1-M7 .*scan_out\[0\] unplaced or on M9)
	$(call reject,$(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def,check_floorplan,tests/cases/floorplan_bad.def,macros in R0 or MY only)
	$(call reject,$(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def,check_floorplan,tests/cases/floorplan_bad.def,M6 tracks leave out exactly one in 4)
	$(call reject,$(FLOORPLAN_CHECK) tests/cases/floorplan_bad.def,check_floorplan,tests/cases/floorplan_bad.def,chain 0 ends on a synchronizer)
	$(call reject,$(FLOORPLAN_CHECK) tests/cases/floorplan_pins_bad.def,check_floorplan,tests/cases/floorplan_pins_bad.def,every pin on its edge at M1-M7 .3 wrong: deq_valid.*enq_valid.*stat_valid)
