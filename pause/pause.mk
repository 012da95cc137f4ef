# Release 1.4: the request pause, on release 1.3's RTL
#
# Release 1.3's patched copy with pause/rtl.patch applied after the gating
# patch, and the model's and bench's pause patches once they exist. The
# release's layout is a metal-only change of release 1.3.1, so the build here
# stops at synthesis.

PAUSE_BUILD := $(BUILD)/pause
PAUSE_SRC := $(PAUSE_BUILD)/src
PAUSE_PATCHES := pause/rtl.patch $(wildcard pause/model.patch pause/bench.patch)
PAUSE_RTL_FILES := $(addprefix $(PAUSE_SRC)/,$(RTL_FILES))
PAUSE_DESIGN := $(PAUSE_BUILD)/design.json
PAUSE_CONFIG := signoff/downy_vqm_lp-pause.toml

# Patched copy: release 1.3's copy, then the pause patches
$(eval $(call content_stamp,$(PAUSE_BUILD)/stamps/src.sha,$(ECO_COPIED) $(ECO_PATCHES) $(LP_PATCHES) $(PAUSE_PATCHES)))
$(PAUSE_BUILD)/src.done: $(PAUSE_BUILD)/stamps/src.sha $(LP_BUILD)/src.done
	rm -rf $(PAUSE_SRC)
	mkdir -p $(PAUSE_SRC)
	cp -a $(LP_SRC)/. $(PAUSE_SRC)
	$(call apply_patches,$(PAUSE_SRC),$(PAUSE_PATCHES))
	touch $@

$(PAUSE_RTL_FILES): $(PAUSE_BUILD)/src.done

$(PAUSE_DESIGN): design.json scripts/make_design.py $(PAUSE_BUILD)/src.done
	@mkdir -p $(@D)
	$(PYTHON) scripts/make_design.py --source $(PAUSE_SRC) --output $@

include tools/pause_synth.mk

.PHONY: pause-source pause-design
pause-source: $(PAUSE_BUILD)/src.done
pause-design: $(PAUSE_DESIGN)

# Size of the change
# Cells by master and area of both synthesized netlists, and in each the
# net of the request FIFO's full comparison, which must lie on every path
# from the synchronized read pointer to a register.
PAUSE_SIZE_DIR := $(PAUSE_BUILD)/size
PAUSE_NETLIST_CELLS = $(PYTHON) scripts/netlist_cells.py $(addprefix --lib ,$(SYNTH_LIBS))
PAUSE_FULL_COMPARE := --from 'u_req_fifo.u_rd_to_wr.q[*' --with 'u_req_fifo.wr_gray[*'

.PHONY: pause-size
pause-size: $(LP_NETLIST) $(PAUSE_NETLIST)
	@mkdir -p $(PAUSE_SIZE_DIR)
	@$(PAUSE_NETLIST_CELLS) count $(LP_NETLIST) $(PAUSE_NETLIST) > $(PAUSE_SIZE_DIR)/cells.txt; status=$$?; \
	  cat $(PAUSE_SIZE_DIR)/cells.txt; exit $$status
	@for release in lp pause; do out=$(PAUSE_SIZE_DIR)/full_compare_$$release.txt; \
	  echo "release $$release:"; $(PAUSE_NETLIST_CELLS) through $(BUILD)/$$release/synth/$(TOP).v $(PAUSE_FULL_COMPARE) > $$out; \
	  status=$$?; cat $$out; [ $$status -eq 0 ] || exit 1; done

# Sign-off's lock, design and bench on the release: release 1.1's bench on
# the pause RTL until the bench's own pause patch is in
.PHONY: pause-function
pause-function: $(PAUSE_DESIGN)
	signoff run $(PAUSE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/pause_function

include pause/tests.mk
