# Synthesis of the ECO's patched copy, with the release's script and libraries

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(eval $(call content_stamp,$(ECO_SYNTH_DIR)/stamps/synth.sha,$(ECO_RTL_FILES) $(SYNTH_SDC) constraints/common.sdc tools/synth.tcl $(SYNTH_LIBS)))
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/stamps/synth.sha
	@mkdir -p $(@D)
	rm -rf $(@D)/stages $(@D)/reports
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SDC=$(SYNTH_SDC) SYNTH_OUT=$(@D) SYNTH_PARAMS= \
	SYNTH_THREADS=$(TOOL_THREADS) \
	$(SYNTHESIZER) --run-record $(@D)/run.json tools/synth.tcl \
	  > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)
