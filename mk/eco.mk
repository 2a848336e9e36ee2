# ECO 1: RELEASE 1.1 ON THE 1.0 TOP

# The ECO's RTL and bench changes are patches in eco/. They are applied to a
# copy of rtl/, tb/ and model/ in the build folder, and the copy gets a design
# file of its own, so the released sources and their layouts stay as they are.
ECO1 := rop_top_eco1
ECO1_DIR := $(BUILD)/$(ECO1)
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/$(ECO1).*.patch))
ECO1_BENCH_RUN := +test=stray_window +seed=81
ECO1_DESIGN := $(ECO1_SRC)/designs/rop_top.json

STAMP_FILES_eco1-src = $(ECO1_PATCHES) $(sort $(wildcard rtl/* tb/* model/*.sv)) designs/rop_top.json \
	scripts/eco_design.py mk/eco.mk

$(ECO1_DESIGN): $(BUILD)/stamps/eco1-src.sha
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/designs $(ECO1_SRC)/model
	@cp -r rtl tb $(ECO1_SRC)/ && cp model/*.sv $(ECO1_SRC)/model/
	@for patch in $(ECO1_PATCHES); do \
		echo "applying $$patch"; patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py designs/rop_top.json $(ECO1_SRC) \
		--plusarg "$(ECO1_BENCH_RUN)" > $@.new && mv $@.new $@

.PHONY: eco1-src
eco1-src: $(ECO1_DESIGN)

# SYNTHESIS OF THE PATCHED RTL

ECO1_SYNTH := $(ECO1_DIR)/synth/rop_top.v
$(eval $(call synth_copy_rules,rop_top,$(ECO1_DIR)/synth,$(ECO1_DESIGN),$(SLICE_VIEWS)/rop_slice_ss.lib))

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

# FUNCTIONAL PATCH OF THE ROUTED TOP

# The cones of every register, macro pin and port whose logic the patch
# changes, from the synthesized netlists of both RTLs, as edits of the
# released top's final database.
ECO1_START := $(BUILD)/rop_top/final/rop_top.odb
ECO1_POINTS := $(ECO1_DIR)/patch/points.txt
ECO1_EDITS := $(ECO1_DIR)/patch/edits.tcl
ECO1_LIBERTY := $(foreach vt,RVT LVT SLVT,'$(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*')

$(eval $(call equiv_points_rules,$(ECO1_POINTS),$(NETLIST_rop_top),$(ECO1_SYNTH),$(SLICE_VIEWS)/rop_slice_ss.lib))

$(ECO1_EDITS): scripts/eco_patch.py $(ECO1_POINTS) $(ECO1_SYNTH) $(BUILD)/rop_top/final/rop_top.def $(SLICE_LEF)
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(NETLIST_rop_top) --new $(ECO1_SYNTH) \
		--final $(BUILD)/rop_top/final/rop_top.v --liberty $(ECO1_LIBERTY) --lef $(SLICE_LEF) \
		--points $(ECO1_POINTS) --solver "$(SAT_SOLVER)" --work $(@D)/miter \
		--tcl $@.new --report $(@D)/patch.txt && mv $@.new $@

STAMP_FILES_eco1-patch = flow/rop_top/setup.tcl flow/rop_top_eco1/patch.tcl flow/rop_top_eco1/edits.tcl \
	$(FLOW_COMMON) $(PNR_EDIT_HOOKS) $(BUILD)/rop_top/flow.sdc $(ECO1_EDITS)
STAMP_FILES_eco1-finish = flow/rop_top/setup.tcl flow/rop_top/finish.tcl $(FLOW_COMMON) $(BUILD)/rop_top/flow.sdc \
	flow/common/gds.py

eco1_env = $(call flow_env,rop_top) BUILD_DIR=$(ECO1_DIR) ECO_START=$(ECO1_START) ECO_EDITS=$(ECO1_EDITS) \
	PNR_EDIT_HOOKS=$(abspath $(PNR_EDIT_HOOKS))

define run_eco1_stage
	@mkdir -p $(ECO1_DIR)/logs
	@echo "$(2) of $(ECO1)"
	@start=$$(date +%s); $(eco1_env) $(PNR) -threads $(FLOW_THREADS) -exit $(1) \
		> $(ECO1_DIR)/logs/$(2).log 2>&1 || { tail -30 $(ECO1_DIR)/logs/$(2).log; exit 1; }; \
		echo "$(2) of $(ECO1): $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/stamps/eco1-patch.sha: | $(ECO1_EDITS)
$(ECO1_DIR)/eco.odb: $(BUILD)/stamps/eco1-patch.sha $(BUILD)/rop_top/final/rop_top.def
	$(call run_eco1_stage,flow/rop_top_eco1/patch.tcl,patch)
	@cat $(ECO1_DIR)/reports/patch_summary.txt | grep -v "^\(swept\|added\) "

$(ECO1_DIR)/final/rop_top.def $(ECO1_DIR)/final/rop_top.gds &: $(BUILD)/stamps/eco1-finish.sha $(ECO1_DIR)/eco.odb
	$(call run_eco1_stage,flow/rop_top/finish.tcl,finish)
	@cat $(ECO1_DIR)/reports/final_summary.txt

.PHONY: eco1-patch eco1-finish
eco1-patch: $(ECO1_DIR)/eco.odb
eco1-finish: $(ECO1_DIR)/final/rop_top.def

# FINAL LAYOUT OF RELEASE 1.1

ECO1_FINAL := $(ECO1_DIR)/final

# The project checks, hand-off and Liberty check of release 1.1 read the ECO's
# top with the released slice, and the patched RTL and bench.
ECO1_RELEASE_VARS = FINAL_NETLIST_rop_top=$(ECO1_FINAL)/rop_top.v FINAL_DEF_rop_top=$(ECO1_FINAL)/rop_top.def \
	FINAL_SPEF_rop_top=$(ECO1_FINAL)/rop_top.spef NETLIST_rop_top=$(ECO1_SYNTH) \
	PLACED_NETLIST_rop_top=$(BUILD)/rop_top/place.v CHECK_DESIGN_rop_top=$(ECO1_DESIGN) \
	HANDOFF_BUILD_rop_top=$(ECO1_DIR)


# FUNCTION

.PHONY: bench-rop_top_eco1
bench-rop_top_eco1: $(ECO1_DESIGN)
	$(SIGNOFF) run signoff/$(ECO1).toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(ECO1).bench

# FROZEN TABLE

# The sign-off's frozen table lists the gates that the patch removes and the
# registers that it adds, from the patch stage, and must match it.
.PHONY: check-eco1-frozen
check-eco1-frozen:
	@test -r $(ECO1_DIR)/reports/patch_summary.txt || { echo "missing $(ECO1_DIR)/reports/patch_summary.txt"; echo FAIL; exit 1; }
	@python3 scripts/eco_frozen.py $(ECO1_DIR)/reports/patch_summary.txt --start $(BUILD)/rop_top/final/rop_top.def \
		> $(ECO1_DIR)/frozen.toml || { echo FAIL; exit 1; }
	@cmp -s $(ECO1_DIR)/frozen.toml signoff/$(ECO1).frozen.toml \
		|| { echo "frozen: signoff/$(ECO1).frozen.toml differs from the patch stage's summary"; echo FAIL; exit 1; }
	@echo PASS

# CHECKS AND HAND-OFF OF RELEASE 1.1

ECO1_CHECKS ?= checks check-eco1-frozen

.PHONY: eco1-checks eco1-handoff
eco1-checks:
	$(MAKE) -k $(ECO1_CHECKS) $(ECO1_RELEASE_VARS)

eco1-handoff:
	$(MAKE) handoff $(ECO1_RELEASE_VARS) && $(MAKE) check-liberty $(ECO1_RELEASE_VARS)

# PICTURE

# The final layout of the ECO's top, for the README.
$(ECO1_DIR)/final/rop_top.png: $(ECO1_DIR)/final/rop_top.def flow/common/image.tcl
	$(call draw_final,$<,$@,$(abspath $(SLICE_LEF)),$(ECO1_DIR)/logs/image-final.log)

.PHONY: eco1-images
eco1-images: $(ECO1_DIR)/final/rop_top.png
	convert $< -resize 1000x doc/images/rop_top_eco1.png
