# Synthesis of release 2.0's patched copy with the release's script, libraries
# and constraints

RECT_SYNTH_DIR := $(RECT_BUILD)/synth
RECT_NETLIST := $(RECT_SYNTH_DIR)/$(TOP).v
$(eval $(call synth_copy,$(RECT_SYNTH_DIR),$(RECT_RTL_FILES),,tools/rect_synth.mk))

.PHONY: rect-synth
rect-synth: $(RECT_NETLIST)
