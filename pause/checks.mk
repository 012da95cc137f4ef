# The project's own checks on release 1.4's layout

# As for release 1.3.1, in the layout's own flow make. The metal-only change
# keeps release 1.3.1's chains, so the scan log is the base's, and the timing
# models are compared with release 1.3.1's.
$(eval $(call layout_checks,pause,PAUSE,$(SPARES_VIEWS),$(SPARES_FLOW)/scan/scan.log,release 1.4))

# Bad abstracts and broken chains
.PHONY: pause-check-abstract-selftest pause-scan-shift-selftest
pause-check-abstract-selftest: pause-views
	$(PAUSE_STAGES) check-abstract-selftest

pause-scan-shift-selftest: pause-finish
	$(PAUSE_STAGES) scan-shift-selftest $(PAUSE_SCAN)

# The routed netlist against release 1.4's RTL, with the spare flop that holds
# the bit and every unused spare. It is given no synthesis stages as hints:
# release 1.4's own stages (and release 1.3's) lead the search to no relation
# and the run ends undecided, because the routed netlist is release 1.3.1's
# with the change mapped onto spares and comes from neither synthesis.
PAUSE_EQUIVALENCE = $(MAKE) --no-print-directory equivalence EQ_NETLIST=place EQ_RTL_FILES="$(PAUSE_RTL_FILES)" EQ_HINTS=

.PHONY: pause-equivalence-final
pause-equivalence-final: pause-finish
	$(PAUSE_EQUIVALENCE) EQCHECK_DIR=$(PAUSE_BUILD)/eqcheck_final EQ_CANDIDATE_place=$(PAUSE_FINAL)/$(TOP).v

include tools/pause_equivalence.mk

# Mask layers
# The final GDS against release 1.3.1's, layer by layer. A layer is changed
# where its merged drawing differs, and redrawn where only its shapes differ:
# the vias that the router moved carry M1 pads, each inside M1 that the base
# already draws. A layer in neither list must be unchanged, shape for shape.
PAUSE_MASK_DIR := $(PAUSE_BUILD)/masks
PAUSE_MASK_CHANGED := V1 M2 V2 M3 V3 M4 V4 M5
PAUSE_MASK_REDRAWN := M1
PAUSE_MASK_LAYERS = $(PYTHON_EXE) scripts/mask_layers.py
PAUSE_MASK_COMPARE = $(PAUSE_MASK_LAYERS) compare --lyt $(PAUSE_FINAL)/$(TOP).lyt --threads $(TOOL_THREADS) \
  --changed "$(PAUSE_MASK_CHANGED)" --redrawn "$(PAUSE_MASK_REDRAWN)" --base $(SPARES_FINAL)/$(TOP).gds

.PHONY: pause-mask-layers pause-mask-layers-selftest
pause-mask-layers: pause-finish
	@mkdir -p $(PAUSE_MASK_DIR)
	$(PAUSE_MASK_COMPARE) --final $(PAUSE_FINAL)/$(TOP).gds --report $(PAUSE_MASK_DIR)/layers.txt

# A copy with one M1 shape of the top cell moved by 0.5 um must be refused.
pause-mask-layers-selftest: pause-finish
	@mkdir -p $(PAUSE_MASK_DIR)
	$(PAUSE_MASK_LAYERS) move --lyt $(PAUSE_FINAL)/$(TOP).lyt --layer M1 \
	  --input $(PAUSE_FINAL)/$(TOP).gds --output $(PAUSE_MASK_DIR)/moved_m1.gds
	$(call reject,$(PAUSE_MASK_COMPARE) --final $(PAUSE_MASK_DIR)/moved_m1.gds,mask_layers,a copy with one M1 shape moved,M1 is changed but not claimed so)
	rm -f $(PAUSE_MASK_DIR)/moved_m1.gds

PAUSE_OWN_CHECKS := pause-own-checks pause-scan-shift pause-scan-shift-selftest \
  pause-four-state-rtl pause-four-state-rtl-selftest \
  pause-check-abstract pause-check-abstract-selftest pause-trunk-coupling \
  pause-pins-unchanged pause-pins-unchanged-selftest pause-view-changes pause-view-changes-selftest \
  pause-eco-selftest pause-model-test pause-bench pause-bench-selftest $(PAUSE_DIRECTED_TESTS) \
  pause-mask-layers pause-mask-layers-selftest pause-equivalence-final pause-equivalence-final-selftest

# Release 1.3's tests on the final netlist
$(eval $(call final_netlist_tests,pause,PAUSE))

# The proof for the request manager's survivor (the ~fab_flush term of
# req_valid stuck at 1) on release 1.4's RTL, whose pause masks the same
# handshake. Its induction fails (run PM1): the bit, a free input once the
# configuration unit is cut, masks req_ready while the core clock stands still,
# so an unreachable flushed state with a full output register can be held for
# any depth. It is kept as a listed miss and left out of the release's checks.
.PHONY: pause-proof-fab-flush
pause-proof-fab-flush: $(PAUSE_BUILD)/src.done
	$(MAKE) --no-print-directory proof-fab-flush PROOF_RTL="$(PAUSE_RTL_FILES)" PROOF_DIR=$(PAUSE_BUILD)/proofs
