# Equivalence selftest of release 1.4's routed netlist
# A copy whose pause bit takes its data from a tie-low net must fail. The
# checker finds no trace for it and ends with no answer (exit 2), which the
# rule counts as a failure, so either that or a difference (exit 1) is taken
# here, and a refused input or a crash is not.
PAUSE_EQ_CASE := $(PAUSE_BUILD)/eqcheck_cases/tied_bit

.PHONY: pause-equivalence-final-selftest
pause-equivalence-final-selftest: pause-finish
	rm -rf $(PAUSE_EQ_CASE)
	mkdir -p $(PAUSE_EQ_CASE)
	sed 's/\.D(pause_net_11)/.D(spare_11_tielo_net)/' $(PAUSE_FINAL)/$(TOP).v > $(PAUSE_EQ_CASE)/$(TOP).v
	@test "$$(grep -c '\.D(pause_net_11)' $(PAUSE_FINAL)/$(TOP).v) $$(grep -c '\.D(pause_net_11)' $(PAUSE_EQ_CASE)/$(TOP).v)" = "1 0" \
	  || { echo "pause-equivalence-final-selftest: the bit's data pin pause_net_11 not found once"; exit 1; }
	@$(PAUSE_EQUIVALENCE) EQCHECK_DIR=$(PAUSE_EQ_CASE) EQ_CANDIDATE_place=$(PAUSE_EQ_CASE)/$(TOP).v \
	  > $(PAUSE_EQ_CASE)/run.log 2>&1; status=$$?; log=$(PAUSE_EQ_CASE)/place/eqcheck.log; \
	if [ $$status -eq 0 ]; then echo "equivalence accepted the copy with the pause bit tied low"; exit 1; fi; \
	verdict=$$(grep -o "Verdict: [A-Z-]* (exit [12])" $$log 2>/dev/null | head -n 1); \
	if [ -z "$$verdict" ]; then tail -n 3 $(PAUSE_EQ_CASE)/run.log; \
	  echo "equivalence gave no verdict on the copy with the pause bit tied low"; exit 1; fi; \
	echo "equivalence failed on the copy with the pause bit tied low: $$verdict"
