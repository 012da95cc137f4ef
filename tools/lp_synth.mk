# Synthesis of release 1.3's patched copy with the release's script, libraries
# and constraints, and the equivalence of its placed netlist

LP_SYNTH_DIR := $(LP_BUILD)/synth
LP_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
$(eval $(call synth_copy,$(LP_SYNTH_DIR),$(LP_RTL_FILES),,tools/lp_synth.mk))

.PHONY: lp-synth
lp-synth: $(LP_NETLIST)

# The placed, scan-stitched netlist against release 1.3's RTL
.PHONY: lp-equivalence-placed
lp-equivalence-placed: lp-place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=place EQCHECK_DIR=$(LP_BUILD)/eqcheck \
	  EQ_CANDIDATE_place=$(LP_FLOW)/place/$(TOP).v EQ_RTL_FILES="$(LP_RTL_FILES)" EQ_HINTS=$(LP_SYNTH_DIR)/stages
