# Testbench: every run listed in design.json, built from the sources in Verilator

BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 2
BENCH_PERIOD_NS ?= 1.111
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_MACROS = macros/fakeregfile_128x64.sv
BENCH_BIN = $(BENCH_DIR)/obj/Vdowny_vqm_tb

# The kit clock gate has no simulation model in the repository; this one
# behaves like it and exists only in the build folder.
$(BENCH_DIR)/icg_model.sv:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_MACROS) $(BENCH_DIR)/icg_model.sv design.json
	verilator --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top downy_vqm_tb -Mdir $(BENCH_DIR)/obj $(BENCH_DIR)/icg_model.sv $(BENCH_MACROS) $(BENCH_SOURCES)

# A run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL.
.PHONY: bench
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/runs
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo $$args | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-60s pass  %5.1f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-60s FAIL  %5.1f s  (%s)\n' "$$name" "$$seconds" "$$log"; \
	    failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed
