# Release 1.1: the read-and-clear ECO on release 1.0.1's routed database
#
# The release's RTL, bench and model stay as they are. The patches in eco/
# are applied to a copy under build/, which is synthesized and simulated for
# the ECO's own sign-off, and eco/opcode5.tcl edits a copy of the release's
# final database.

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_VIEWS := $(ECO_FLOW)/views
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_COPIED := $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_CONFIG := signoff/downy_vqm_eco.toml

# Patched copy
# Every patch must apply exactly, with no offset or fuzz, so that a change of
# the release's sources stops here rather than in a silently moved hunk.
$(eval $(call content_stamp,$(ECO_BUILD)/stamps/src.sha,$(ECO_COPIED) $(ECO_PATCHES)))
# $(1) the copy's folder, $(2) the patches in the order they apply
define apply_patches
	@for patch in $(2); do \
	  out=$$(patch -p1 -d $(1) --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch 2>&1); status=$$?; \
	  printf '%s\n' "$$out" | sed "s|^|$$patch: |"; \
	  if [ $$status -ne 0 ] || printf '%s\n' "$$out" | grep -qv '^patching file '; then \
	    echo "$$patch does not apply cleanly"; exit 1; fi; \
	done
endef

$(ECO_BUILD)/src.done: $(ECO_BUILD)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES))
	touch $@

$(ECO_RTL_FILES): $(ECO_BUILD)/src.done

$(ECO_DESIGN): design.json scripts/make_design.py $(ECO_BUILD)/src.done
	$(PYTHON) scripts/make_design.py --source $(ECO_SRC) --output $@

.PHONY: eco-source eco-design
eco-source: $(ECO_BUILD)/src.done
eco-design: $(ECO_DESIGN)

include tools/eco_synth.mk

# Start: a copy of release 1.0.1's final database, and of its DEF for the
# sign-off's frozen check, whose reader takes an older database format
ECO_START := $(ECO_BUILD)/start/downy_vqm.odb
$(ECO_START): $(FINAL_DIR)/downy_vqm.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_BUILD)/start/downy_vqm.def: $(FINAL_DIR)/downy_vqm.def
	@mkdir -p $(@D)
	cp $< $@

# The patch on the start database, placed and routed incrementally. It is
# saved as the ECO flow's routed database, from which the release's own ECO,
# finish and view stages run unchanged in the ECO's build folder.
ECO_ROUTED := $(ECO_FLOW)/route/downy_vqm.odb
ifneq ($(FLOW_BUILD),$(ECO_FLOW))
$(eval $(call content_stamp,$(ECO_FLOW)/stamps/opcode5.sha,eco/opcode5.tcl $(BACKEND_SCRIPTS) $(FLOW_SDC_FILES) $(ECO_START)))
$(ECO_ROUTED): $(ECO_FLOW)/stamps/opcode5.sha
	@mkdir -p $(ECO_FLOW)/route
	@start=$$(date +%s); \
	ECO_START=$(ECO_START) FLOW_BUILD=$(ECO_FLOW) $(PNR) -exit -threads $(FLOW_THREADS) eco/opcode5.tcl \
	  > $(ECO_BUILD)/opcode5.log 2>&1 || { tail -n 30 $(ECO_BUILD)/opcode5.log; echo "opcode5 failed, see $(ECO_BUILD)/opcode5.log"; exit 1; }; \
	echo "opcode5: $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/opcode5.time
	@cat $(ECO_FLOW)/route/opcode5.rpt
endif

ECO_STAGES := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_ROUTED)

.PHONY: eco-patch eco-finish eco-views
eco-patch: $(ECO_ROUTED)
eco-finish: $(ECO_ROUTED) $(ECO_BUILD)/start/downy_vqm.def
	$(ECO_STAGES) finish
eco-views: eco-finish
	$(ECO_STAGES) views

# Sign-off's lock, design and bench on the patched copy, for CI
.PHONY: eco-function eco-patches eco-patches-selftest
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco_function

# Every patch applies to a fresh copy of the release's sources
eco-patches:
	rm -f $(ECO_BUILD)/src.done
	$(MAKE) --no-print-directory eco-source

# A patch whose hunk has moved by three lines must be refused, even though
# patch itself would apply it with an offset.
ECO_PATCH_CASES := $(ECO_BUILD)/patch_cases
eco-patches-selftest:
	rm -rf $(ECO_PATCH_CASES)
	mkdir -p $(ECO_PATCH_CASES)/eco
	awk '!done && /^@@ -[0-9]+/ { sub(/^@@ -[0-9]+/, "@@ -" substr($$2, 2) + 3); done = 1 } { print }' \
	  eco/rtl.patch > $(ECO_PATCH_CASES)/eco/rtl.patch
	@out=$$($(MAKE) --no-print-directory eco-source ECO_BUILD=$(ECO_PATCH_CASES)/build \
	  ECO_PATCHES="$(ECO_PATCH_CASES)/eco/rtl.patch" 2>&1); status=$$?; \
	if [ $$status -eq 0 ]; then echo "eco-patches-selftest: a moved hunk was accepted"; exit 1; fi; \
	if ! printf '%s\n' "$$out" | grep -q "rtl.patch does not apply cleanly"; then \
	  printf '%s\n' "$$out" | tail -n 5; echo "eco-patches-selftest: refused without the expected message"; exit 1; fi; \
	echo "eco-patches-selftest: moved hunk refused: $$(printf '%s\n' "$$out" | grep -m1 -i 'offset\|fuzz\|failed')"

include eco/checks.mk

# Small layout picture with the ECO's cells marked
.PHONY: eco-picture
eco-picture: eco-finish
	$(PYTHON) scripts/layout_picture.py --highlight eco5_ $(ECO_FINAL)/downy_vqm.def $(ECO_FLOW)/eco_layout.png
include eco/bench.mk
