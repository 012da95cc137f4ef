# Synthesis of the ECO's patched copy, with the release's script and libraries

ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
$(eval $(call synth_copy,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES),))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)
