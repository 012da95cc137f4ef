# Synthesis of the 1,100 MHz grade from release 1.1's patched copy, with the
# release's script and libraries and the grade's constraints, and the
# equivalence of its placed netlist

GRADE_SYNTH_DIR := $(GRADE_BUILD)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_SYNTH_AIM ?= 0.9
GRADE_SYNTH_DONT_USE ?= FAx1_ASAP7* HAxp5_ASAP7*
$(eval $(call synth_copy,$(GRADE_SYNTH_DIR),$(ECO_RTL_FILES),VQM_GRADE=1100 SYNTH_AIM=$(GRADE_SYNTH_AIM) SYNTH_DONT_USE="$(GRADE_SYNTH_DONT_USE)",tools/grade_synth.mk))

.PHONY: grade-synth
grade-synth: $(GRADE_NETLIST)

# The grade's placed, scan-stitched netlist against release 1.1's RTL
.PHONY: grade-equivalence-placed
grade-equivalence-placed: grade-place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=place EQCHECK_DIR=$(GRADE_BUILD)/eqcheck \
	  EQ_CANDIDATE_place=$(GRADE_FLOW)/place/$(TOP).v EQ_RTL_FILES="$(ECO_RTL_FILES)" EQ_HINTS=$(GRADE_SYNTH_DIR)/stages
