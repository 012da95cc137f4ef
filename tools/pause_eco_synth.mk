# Synthesis of release 1.4's change onto the cells of release 1.3.1's spares
#
# $(PAUSE_ECO)/spares.lib holds only the spare cells' Liberty, so every gate
# of the change has a spare of its cell.

$(PAUSE_ECO)/patch.v: pause/eco/patch.sv $(PAUSE_ECO)/spares.lib
	$(SYNTHESIZER) --top pause_patch --lib $(PAUSE_ECO)/spares.lib --same-polarity --threads 1 \
	  -o $@ pause/eco/patch.sv > $(PAUSE_ECO)/patch_synth.log 2>&1 || { tail -20 $(PAUSE_ECO)/patch_synth.log; exit 1; }
	@grep -E "PROOF-001|FLOW-040" $(PAUSE_ECO)/patch_synth.log
