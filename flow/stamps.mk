# CONTENT STAMPS
# A committed input counts as changed only when its content does, so that a checkout or a copy that moves its
# date redoes no stage. Each input has a checksum file in the build folder that is rewritten only when the sum
# changes, and the rules depend on those files.
BUILD ?= build
STAMPS := $(BUILD)/stamps
src = $(patsubst %,$(STAMPS)/%.sum,$(1))

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

FORCE:
