# Synthesis of release 1.4's patched copy with the release's script, libraries
# and constraints

PAUSE_SYNTH_DIR := $(PAUSE_BUILD)/synth
PAUSE_NETLIST := $(PAUSE_SYNTH_DIR)/$(TOP).v
$(eval $(call synth_copy,$(PAUSE_SYNTH_DIR),$(PAUSE_RTL_FILES),,tools/pause_synth.mk))

.PHONY: pause-synth
pause-synth: $(PAUSE_NETLIST)
