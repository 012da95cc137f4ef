# Scan shift through every chain of the routed netlist

SCAN_DIR := $(BUILD)/dft/scan
SCAN_NETLIST ?= $(BUILD)/flow/final/$(TOP).v
SCAN_LOG := $(BUILD)/flow/scan/scan.log
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := $(addprefix $(SCAN_KIT)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

# Chain lengths as the stitch printed them
$(SCAN_DIR)/lengths.args: $(SCAN_LOG)
	@mkdir -p $(@D)
	@line=$$(grep -o 'scan: 16 chains, lengths [0-9 ]*' $< | tail -1); \
	test -n "$$line" || { echo "scan-shift: no chain lengths in $<"; exit 1; }; \
	echo $$line | awk '{for (i = 5; i <= NF; i++) printf "+length%d=%d ", i - 5, $$i; print ""}' > $@

# LVT and SLVT cells get wrappers of their RVT models, fill cells empty modules.
$(SCAN_DIR)/cell_aliases.v: $(SCAN_NETLIST) tests/scan/cell_aliases.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/cell_aliases.py --kit $(SCAN_KIT) --skip dff.v --skip empty.v --netlist $< --out $@

$(SCAN_DIR)/broken.v: $(SCAN_NETLIST) tests/scan/break_chain.py
	@mkdir -p $(@D)
	$(PYTHON) tests/scan/break_chain.py $< $@

scan_files = ( for f in $(SCAN_KIT_FILES) $(SCAN_DIR)/cell_aliases.v macros/fakeregfile_128x64.sv $(1) \
  tests/scan/scan_shift_tb.sv; do echo $$f; done ) > $(2)

# scan_check NETLIST, NAME, EXTRA_PLUSARGS: exit 0 only with a clean summary.
# The first plusarg of a name wins, so the extra ones go ahead of the lengths.
scan_check = $(call scan_files,$(1),$(SCAN_DIR)/$(2).f); \
  timeout 900 $(call sim_run,$(SCAN_DIR)/$(2).f,scan_shift_tb,$(3) $$(cat $(SCAN_DIR)/lengths.args)) \
    > $(SCAN_DIR)/$(2).log 2>&1; status=$$?; \
  grep -E "SCAN (PASS|FAIL|SUMMARY)" $(SCAN_DIR)/$(2).log; \
  [ $$status -eq 0 ] && grep -q "SCAN SUMMARY 16 chains, 0 failed" $(SCAN_DIR)/$(2).log

.PHONY: scan-shift scan-shift-selftest
scan-shift: $(SCAN_DIR)/lengths.args $(SCAN_DIR)/cell_aliases.v
	@start=$$(date +%s); $(call scan_check,$(SCAN_NETLIST),shift,); status=$$?; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s"; exit $$status

# A netlist with one flop taken out of a chain, and a wrong expected length,
# must each fail after a complete run.
scan-shift-selftest: $(SCAN_DIR)/lengths.args $(SCAN_DIR)/cell_aliases.v $(SCAN_DIR)/broken.v
	@if $(call scan_check,$(SCAN_DIR)/broken.v,broken,); then echo "scan-shift-selftest: broken link passed"; exit 1; fi
	@grep -q "SCAN SUMMARY" $(SCAN_DIR)/broken.log || { echo "scan-shift-selftest: broken run did not finish"; exit 1; }
	@if $(call scan_check,$(SCAN_NETLIST),wrong_length,+length0=1002); then echo "scan-shift-selftest: wrong length passed"; exit 1; fi
	@grep -q "SCAN FAIL chain 0:" $(SCAN_DIR)/wrong_length.log || { echo "scan-shift-selftest: wrong length not seen"; exit 1; }
	@echo "scan-shift-selftest: both bad inputs failed"
