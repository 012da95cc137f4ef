# Power of release 1.1 and release 1.3 in three windows of the workload run

POWER_DIR := $(BUILD)/power
POWER_LAYOUTS := eco lp
POWER_FINAL_eco ?= $(ECO_FLOW)/final
POWER_FINAL_lp ?= $(LP_FLOW)/final
POWER_THREADS ?= 2
POWER_SIM_TIMEOUT ?= 1800

$(POWER_DIR)/%/windows.txt: SIM_THREADS = $(POWER_THREADS)

# Simulation
# The workload test of the locked bench on each final netlist, with the kit's
# cell models, a VCD of its nets and cell pins, and the windows the monitor found.
# The run passes on exit 0 with BENCH PASS and both windows found.
define power_simulation
$(POWER_DIR)/$(1)/netlist.f: $(POWER_FINAL_$(1))/$(TOP).v tests/scan/cell_aliases.py tests/lp/macro_probes.py
	@mkdir -p $$(@D)
	$(PYTHON) tests/scan/cell_aliases.py --kit $(SCAN_KIT) --skip dff.v --skip empty.v \
	  --netlist $$< --out $$(@D)/cell_aliases.v > /dev/null
	$(PYTHON) tests/lp/macro_probes.py --netlist $$< --out $$(@D)/macro_probes.sv
	( for f in $(SCAN_KIT_FILES) $$(@D)/cell_aliases.v macros/fakeregfile_128x64.sv $$< \
	  tb/vqm_ref_pkg.sv tb/downy_vqm_tb.sv $$(@D)/macro_probes.sv power/power_windows.sv; do echo $$$$f; done ) > $$@

$(POWER_DIR)/$(1)/windows.txt: $(POWER_DIR)/$(1)/netlist.f power/power_windows.sv
	@start=$$$$(date +%s); log=$$(@D)/workload.log; \
	timeout $(POWER_SIM_TIMEOUT) $$(call sim_run,$$<,downy_vqm_tb,+test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +power_vcd=$$(@D)/workload.vcd) > $$$$log 2>&1; status=$$$$?; \
	echo "$(1): workload on the netlist, $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	grep '^POWER' $$$$log; \
	[ $$$$status -eq 0 ] && grep -q '^BENCH PASS' $$$$log && \
	  grep -q '^POWER WINDOW full' $$$$log && grep -q '^POWER WINDOW init' $$$$log || \
	  { echo "$(1): simulation failed or found no window, see $$$$log"; exit 1; }
	grep '^POWER WINDOW' $$(@D)/workload.log > $$@
endef

$(foreach layout,$(POWER_LAYOUTS),$(eval $(call power_simulation,$(layout))))

.PHONY: power-activity
power-activity: $(foreach layout,$(POWER_LAYOUTS),$(POWER_DIR)/$(layout)/windows.txt)

# Power at TT in each window
# The whole run reads the simulation's dump itself, and every other window a
# dump cut from it.
define power_report
$(POWER_DIR)/$(1)/windows.done: $(POWER_DIR)/$(1)/windows.txt power/vcd_window.py
	ln -sfn workload.vcd $(POWER_DIR)/$(1)/run.vcd
	grep -v '^POWER WINDOW run ' $$< | while read -r _ _ name begin end cycles; do \
	  $(PYTHON) power/vcd_window.py $(POWER_DIR)/$(1)/workload.vcd $$$$begin $$$$end $(POWER_DIR)/$(1)/$$$$name.vcd || exit 1; \
	done
	touch $$@

$(POWER_DIR)/$(1)/power.log: $(POWER_DIR)/$(1)/windows.done $(POWER_FINAL_$(1))/$(TOP).odb $(POWER_FINAL_$(1))/$(TOP).spef \
    flow/power_windows.tcl flow/common.tcl flow/backend.tcl
	@start=$$$$(date +%s); \
	POWER_ODB=$(POWER_FINAL_$(1))/$(TOP).odb POWER_SPEF=$(POWER_FINAL_$(1))/$(TOP).spef \
	POWER_WINDOWS=$(POWER_DIR)/$(1)/windows.txt POWER_VCD_DIR=$(POWER_DIR)/$(1) POWER_SCOPE=downy_vqm_tb/dut \
	POWER_REPORT_DIR=$(POWER_DIR)/$(1)/reports POWER_THREADS=$(POWER_THREADS) FLOW_SDC=constraints/func.sdc \
	$(PNR) -exit -threads $(POWER_THREADS) flow/power_windows.tcl > $$@.tmp 2>&1 \
	  || { tail -n 30 $$@.tmp; echo "$(1): power failed, see $$@.tmp"; exit 1; }; \
	grep '^power:' $$@.tmp; \
	echo "$(1): power of three windows, $$$$(( $$$$(date +%s) - start )) s"; \
	mv $$@.tmp $$@
endef

$(foreach layout,$(POWER_LAYOUTS),$(eval $(call power_report,$(layout))))

# Both layouts in one table, with 3 mW added for each macro
POWER_MACROS := 16
POWER_MACRO_ESTIMATE_MW := 3

$(POWER_DIR)/power.txt: $(foreach layout,$(POWER_LAYOUTS),$(POWER_DIR)/$(layout)/power.log) power/power_table.py
	$(PYTHON) power/power_table.py $(foreach layout,$(POWER_LAYOUTS),--layout $(layout)=$(POWER_DIR)/$(layout)) \
	  --macros $(POWER_MACROS) --macro-estimate-mw $(POWER_MACRO_ESTIMATE_MW) --out $@

.PHONY: peak-power
peak-power: $(POWER_DIR)/power.txt
