# Content stamps
# A stage depends on a stamp of its inputs' checksums, which is rewritten only
# when their content changes, so a file that is touched but unchanged, or a
# stage that writes the same database again, reruns nothing after it.
.PHONY: FORCE
FORCE:

# $(1) stamp file, $(2) input files
define content_stamp
$(1): FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
