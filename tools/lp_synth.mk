# Synthesis of release 1.3's patched copy with the release's script, libraries
# and constraints, and the equivalence of its placed and routed netlists

LP_SYNTH_DIR := $(LP_BUILD)/synth
LP_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
$(eval $(call synth_copy,$(LP_SYNTH_DIR),$(LP_RTL_FILES),,tools/lp_synth.mk))

.PHONY: lp-synth
lp-synth: $(LP_NETLIST)

# The placed, scan-stitched netlist against release 1.3's RTL
LP_EQUIVALENCE = $(MAKE) --no-print-directory equivalence EQ_NETLIST=place \
  EQ_RTL_FILES="$(LP_RTL_FILES)" EQ_HINTS=$(LP_SYNTH_DIR)/stages

.PHONY: lp-equivalence-placed
lp-equivalence-placed: lp-place
	$(LP_EQUIVALENCE) EQCHECK_DIR=$(LP_BUILD)/eqcheck EQ_CANDIDATE_place=$(LP_FLOW)/place/$(TOP).v

# The routed netlist, whose macro gates the clock tree stage has resized
.PHONY: lp-equivalence-final
lp-equivalence-final: lp-finish
	$(LP_EQUIVALENCE) EQCHECK_DIR=$(LP_BUILD)/eqcheck_final EQ_CANDIDATE_place=$(LP_FLOW)/final/$(TOP).v

# Equivalence selftest on the macro gates
# The checker compares each macro's rclk and wclk as points, so one macro's
# read gate moved onto that macro's write enable must fail there. This is
# tried with the placed ICGx1 gates and with every macro gate given the cell
# that the clock tree stage swaps in, and that resized copy must pass with
# the right enables.
LP_GATE_CASES := $(LP_BUILD)/gate_cases
LP_BAD_SRAM := g_bank[0].u_bank.g_macro[0].u_sram
LP_TREE_GATE = $(shell sed -n 's/.*findMaster \(ICG[A-Za-z0-9_]*\).*/\1/p' flow/cts.tcl)

# $(1) case, $(2) netlist
define lp_gate_reject
	@$(LP_EQUIVALENCE) EQCHECK_DIR=$(LP_GATE_CASES)/$(1) EQ_CANDIDATE_place=$(2) \
	  > $(LP_GATE_CASES)/$(1).log 2>&1; status=$$?; log=$(LP_GATE_CASES)/$(1)/place/eqcheck.log; \
	if [ $$status -eq 0 ]; then tail -n 1 $$log; echo "equivalence accepted $(1): $(LP_BAD_SRAM) read gate on wen_in"; exit 1; fi; \
	if ! grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $$log 2>/dev/null \
	  || ! grep -Fq "Found difference for PO: $(LP_BAD_SRAM).u_macro.rclk " $$log; then \
	  tail -n 5 $(LP_GATE_CASES)/$(1).log; \
	  echo "equivalence rejected $(1) without a difference at $(LP_BAD_SRAM).u_macro.rclk"; exit 1; fi; \
	echo "equivalence rejected $(1): $$(grep -F 'Found difference for PO' $$log | head -n 1 | sed 's/.*\] //')"
endef

.PHONY: lp-equivalence-selftest
lp-equivalence-selftest: lp-place
	@test -n "$(LP_TREE_GATE)" || { echo "no macro gate cell found in flow/cts.tcl"; exit 1; }
	rm -rf $(LP_GATE_CASES)
	mkdir -p $(LP_GATE_CASES)
	$(PYTHON) scripts/macro_gates.py --read-on-write-enable '$(LP_BAD_SRAM)' \
	  $(LP_FLOW)/place/$(TOP).v $(LP_GATE_CASES)/read_on_write.v
	$(PYTHON) scripts/macro_gates.py --gate-cell $(LP_TREE_GATE) \
	  $(LP_FLOW)/place/$(TOP).v $(LP_GATE_CASES)/tree_gates.v
	$(PYTHON) scripts/macro_gates.py --gate-cell $(LP_TREE_GATE) --read-on-write-enable '$(LP_BAD_SRAM)' \
	  $(LP_FLOW)/place/$(TOP).v $(LP_GATE_CASES)/tree_gates_read_on_write.v
	@$(LP_EQUIVALENCE) EQCHECK_DIR=$(LP_GATE_CASES)/tree_gates EQ_CANDIDATE_place=$(LP_GATE_CASES)/tree_gates.v \
	  > $(LP_GATE_CASES)/tree_gates.log 2>&1 || { tail -n 5 $(LP_GATE_CASES)/tree_gates.log; \
	  echo "equivalence failed on the copy with $(LP_TREE_GATE) macro gates"; exit 1; }
	@echo "equivalence proved the copy with $(LP_TREE_GATE) macro gates"
	$(call lp_gate_reject,read_on_write,$(LP_GATE_CASES)/read_on_write.v)
	$(call lp_gate_reject,tree_gates_read_on_write,$(LP_GATE_CASES)/tree_gates_read_on_write.v)
