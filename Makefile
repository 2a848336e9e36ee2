# Marettimo-ROP build: RTL to placed layout, checks and sign-off.

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD ?= build
LEVELS := rop_slice rop_top
SIGNOFF ?= signoff

# Content stamps. A stage depends on the stamp of its inputs, and the stamp is
# rewritten only when their content changes, so a touched file redoes nothing.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_FILES_$*) 2>/dev/null | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

include tools/tools.mk

# CELL LIST

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/synth_dont_use.txt &: scripts/cell_list.tcl
	tclsh scripts/cell_list.tcl $(CELLS_DIR)
-include mk/flow.mk
-include mk/model.mk

# FUNCTION

.PHONY: bench
bench:
	for level in $(LEVELS); do \
		$(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

.PHONY: all
all: place-rop_slice synth-rop_top
