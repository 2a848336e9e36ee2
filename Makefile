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
-include mk/checks.mk
-include mk/handoff.mk
-include mk/eco.mk

# FUNCTION

# The slice is tested where it stands in the top's bench, so both levels run
# the same bench, each with its own coverage and its own draw of mutants.
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 12

.PHONY: bench bench-rop_slice bench-rop_top
bench: bench-rop_slice bench-rop_top
bench-rop_slice bench-rop_top: bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$*.bench

# PLACED DESIGN GUARDS

# The placed level must have no constraint that matches nothing, no
# unconstrained endpoint, no illegal macro and no unconnected supply pin.
PLACED_LOG_FAULTS := STA-0366|STA-0367|STA-0368|STA-0369|unconstrained endpoints|^MISS

.PHONY: check-placed-rop_slice
check-placed-rop_slice: $(BUILD)/rop_slice/place.odb
	@mkdir -p $(BUILD)/rop_slice/logs
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD)/rop_slice CELL_LIST=$(CELL_LIST) SDC_FILE=$(or $(CHECK_SDC),constraints/rop_slice.func.sdc) \
		$(PNR) -threads $(FLOW_THREADS) -exit scripts/check_placed.tcl > $(BUILD)/rop_slice/logs/check_placed.log 2>&1 \
		|| { tail -20 $(BUILD)/rop_slice/logs/check_placed.log; exit 1; }
	@! grep -E "$(PLACED_LOG_FAULTS)" $(BUILD)/rop_slice/logs/check_placed.log
	@grep "placed design:" $(BUILD)/rop_slice/logs/check_placed.log

# EARLY SIGN-OFF

.PHONY: early-rop_slice early-rop_top
early-rop_slice: $(BUILD)/rop_slice/place.odb
	$(SIGNOFF) run signoff/rop_slice.toml --early $(BUILD)/rop_slice/place.def --out $(BUILD)/signoff/rop_slice.early

early-rop_top: $(BUILD)/rop_top/synth/rop_top.v
	$(SIGNOFF) run signoff/rop_top.toml --early $(BUILD)/rop_top/synth/rop_top.v --out $(BUILD)/signoff/rop_top.early

# SIGN-OFF

# Every level from a clean checkout to GDS, the released slice and top and
# then the ECO of release 1.1 on that top, the sign-off command on each, slice
# first, and the project checks, hand-off views and Liberty check of the
# layout that release 1.1 hands off (the ECO's top with the released slice).
# Its failures are the next work. SIGNOFF_FLAGS=--record writes each
# configuration's figures into runs/signoff.csv. A release run (--release)
# compares its figures with that record, so it goes in a run of its own after
# the recorded one. HANDOFF_RUN names the run in the views' manifest.
SIGNOFF_FLAGS ?=

# The sign-off runs go in two waves. A top's run holds up to 17 GB in the
# sign-off process alone, besides its tools, and the three runs side by side
# were stopped by the out-of-memory killer on a machine of 48 GB, twice. So the
# slice and the released top go side by side first, the top five minutes
# ahead, so that each writes its record of runs/signoff.csv alone, and the
# ECO's run follows alone with every core (at five cores each, side by side,
# the slice's run took about 45 minutes and a top's about 70).
SIGNOFF_CORES_ALL ?= 15
SIGNOFF_WAVE_1 := rop_top rop_slice
SIGNOFF_WAVE_2 := $(ECO1)
SIGNOFF_ORDER := $(SIGNOFF_WAVE_1) $(SIGNOFF_WAVE_2)

.PHONY: signoff
signoff:
	$(MAKE) finish-rop_slice views-rop_slice
	$(MAKE) finish-rop_top views-rop_top
	$(MAKE) eco1-finish
	@mkdir -p $(BUILD)/signoff
	status=0; \
	for wave in "$(SIGNOFF_WAVE_1)" "$(SIGNOFF_WAVE_2)"; do \
		set -- $$wave; cores=$$(( $(SIGNOFF_CORES_ALL) / $$# )); pids=""; \
		for config in $$wave; do \
			[ -z "$$pids" ] || sleep 300; \
			$(SIGNOFF) run signoff/$$config.toml -j $$cores $(SIGNOFF_FLAGS) \
				> $(BUILD)/signoff/$$config.log 2>&1 & pids="$$pids $$!"; \
		done; \
		for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for config in $(SIGNOFF_ORDER); do tail -1 $(BUILD)/signoff/$$config.log; done; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) eco1-handoff || status=1; \
	exit $$status

# CI

CI_TARGETS := bench-rop_slice bench-rop_top bench-rop_top_eco1 place-rop_slice check-floorplan-rop_slice check-placed-rop_slice equiv-place-rop_slice \
	early-rop_slice synth-rop_top early-rop_top

.PHONY: ci-targets ci
ci-targets:
	@echo $(CI_TARGETS)

ci: $(CI_TARGETS)

.PHONY: all
all: place-rop_slice synth-rop_top
