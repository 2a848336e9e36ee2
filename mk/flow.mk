# LAYOUT

FLOW_THREADS ?= 4
OPENROAD ?= openroad
KLAYOUT ?= klayout
CELL_LIST ?= $(CELLS_DIR)/approved.txt
CLOCK_TREE_LIST ?= $(CELLS_DIR)/clock_tree.txt
FLOW_COMMON := $(PNR_HOOKS) flow/common/kit.tcl flow/common/scan.tcl flow/common/floorplan.tcl flow/common/judge.tcl \
	flow/common/tree.tcl

NETLIST_rop_slice ?= $(BUILD)/rop_slice/synth/rop_slice.v
NETLIST_rop_top ?= $(BUILD)/rop_top/synth/rop_top.v
SLICE_VIEWS := $(BUILD)/rop_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/rop_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/rop_slice_ss.lib
SLICE_CORNERS := ss tt ff

# The layout is timed with scan_en and test_mode left free, so that repair
# sees the shift paths' hold as well as the functional paths. Sign-off holds
# them by case analysis, one mode at a time.
$(BUILD)/%/flow.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	sed '/set_case_analysis/d' $< > $@

# Every stage reads the database of the one before and writes its own, with a
# DEF beside it. A stage runs again when its scripts change in content, or when
# the stage before it has run.
flow_env = FLOW_HOME=$(FLOW_HOME) PNR_HOOKS=$(abspath $(PNR_HOOKS)) BUILD_DIR=$(BUILD)/$(1) CELL_LIST=$(CELL_LIST) \
	CLOCK_TREE_LIST=$(CLOCK_TREE_LIST) NETLIST=$(NETLIST_$(1)) SDC_FILE=$(BUILD)/$(1)/flow.sdc \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) KLAYOUT=$(KLAYOUT)

define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) of $(1)"
	@start=$$(date +%s); $(call flow_env,$(1)) $(PNR) -threads $(FLOW_THREADS) -exit flow/$(1)/$(2).tcl \
		> $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
		echo "$(2) of $(1): $$(( $$(date +%s) - start )) s"
endef

# The final layout's picture, without the supply mesh: $(1) the DEF, $(2) the
# picture, $(3) the LEFs of hardened blocks, $(4) the log.
draw_final = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) EXTRA_LEFS="$(3)" \
	IMAGE_DEF=$(abspath $(1)) IMAGE_PNG=$(abspath $(2)) \
	$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/common/image.tcl \
	> $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
	test -s $(2) || { tail -5 $(4); exit 1; }

# The netlist, the cell list and the slice views count by content too, so an
# unchanged synthesis or views run does not start the layout again.
define layout_rules
STAMP_FILES_$(1)-floorplan = flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON) $(NETLIST_$(1)) \
	$(CELL_LIST) $(2)
STAMP_FILES_$(1)-pdn = flow/$(1)/setup.tcl flow/$(1)/pdn.tcl $(FLOW_COMMON)
STAMP_FILES_$(1)-place = flow/$(1)/setup.tcl flow/$(1)/place.tcl $(FLOW_COMMON) $(BUILD)/$(1)/flow.sdc
STAMP_FILES_$(1)-clock = flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(FLOW_COMMON) $(BUILD)/$(1)/flow.sdc
STAMP_FILES_$(1)-route = flow/$(1)/setup.tcl flow/$(1)/route.tcl flow/common/route.tcl $(FLOW_COMMON) $(BUILD)/$(1)/flow.sdc
STAMP_FILES_$(1)-eco = flow/$(1)/setup.tcl flow/$(1)/eco.tcl flow/common/eco.tcl $(FLOW_COMMON) $(BUILD)/$(1)/flow.sdc
STAMP_FILES_$(1)-finish = flow/$(1)/setup.tcl flow/$(1)/finish.tcl $(FLOW_COMMON) $(BUILD)/$(1)/flow.sdc \
	flow/common/gds.py

$(BUILD)/stamps/$(1)-floorplan.sha: | $(NETLIST_$(1)) $(CELL_LIST) $(2)
$(BUILD)/$(1)/floorplan.odb: $(BUILD)/stamps/$(1)-floorplan.sha
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/pdn.odb $(4) &: $(BUILD)/stamps/$(1)-pdn.sha $(BUILD)/$(1)/floorplan.odb
	$$(call run_stage,$(1),pdn)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/flow.sdc $(BUILD)/stamps/$(1)-place.sha $(BUILD)/$(1)/pdn.odb
	$$(call run_stage,$(1),place)
	@cat $(BUILD)/$(1)/reports/place_summary.txt

$(BUILD)/$(1)/clock.odb: $(BUILD)/$(1)/flow.sdc $(BUILD)/stamps/$(1)-clock.sha $(BUILD)/$(1)/place.odb $(CLOCK_TREE_LIST)
	$$(call run_stage,$(1),clock)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/flow.sdc $(BUILD)/stamps/$(1)-route.sha $(BUILD)/$(1)/clock.odb
	$$(call run_stage,$(1),route)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/flow.sdc $(BUILD)/stamps/$(1)-eco.sha $(BUILD)/$(1)/route.odb
	$$(call run_stage,$(1),eco)

$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).gds &: $(BUILD)/$(1)/flow.sdc $(BUILD)/stamps/$(1)-finish.sha $(BUILD)/$(1)/eco.odb
	$$(call run_stage,$(1),finish)
	@cat $(BUILD)/$(1)/reports/final_summary.txt

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) clock-$(1) route-$(1) eco-$(1) finish-$(1) images-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb
clock-$(1): $(BUILD)/$(1)/clock.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
finish-$(1): $(BUILD)/$(1)/final/$(1).def

images-$(1): $(BUILD)/$(1)/place.odb
	for stage in floorplan pdn place; do \
		QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) EXTRA_LEFS="$(3)" \
		IMAGE_DEF=$(abspath $(BUILD)/$(1))/$$$$stage.def IMAGE_PNG=$(abspath $(BUILD)/$(1))/$$$$stage.png \
		DENSITY_PNG=$(abspath $(BUILD)/$(1))/$$$$stage.density.png \
		$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/common/image.tcl \
		> $(BUILD)/$(1)/logs/image-$$$$stage.log 2>&1 || exit 1; \
	done

# The final layout's picture, without the supply mesh.
$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).def flow/common/image.tcl
	$$(call draw_final,$$<,$$@,$(3),$(BUILD)/$(1)/logs/image-final.log)

.PHONY: final-images-$(1)
final-images-$(1): $(BUILD)/$(1)/final/$(1).png

check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/place.def EXTRA_LEFS="$(3)" \
		$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl
endef

$(eval $(call layout_rules,rop_slice,,,$(BUILD)/rop_slice/rop_slice.lef))
$(eval $(call layout_rules,rop_top,$(SLICE_LEF) $(SLICE_LIB),$(abspath $(SLICE_LEF))))

.PHONY: check-floorplan
check-floorplan: check-floorplan-rop_slice check-floorplan-rop_top

# TOP VIEWS

# The top hands off its GDS, netlist and SPEF from the finish stage, and the
# functional SDC written from the final layout.
$(BUILD)/rop_top/final/rop_top.sdc: constraints/rop_top.func.sdc flow/rop_top/handoff.tcl $(BUILD)/rop_top/final/rop_top.def
	$(call flow_env,rop_top) HANDOFF_SDC=constraints/rop_top.func.sdc \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/rop_top/handoff.tcl > $(BUILD)/rop_top/logs/handoff.log 2>&1 \
		|| { tail -30 $(BUILD)/rop_top/logs/handoff.log; exit 1; }

.PHONY: views-rop_top
views-rop_top: $(BUILD)/rop_top/final/rop_top.sdc

# SLICE VIEWS

# The timing views are written one corner a session, from the functional SDC
# without its driving cells, which would otherwise be counted into every arc.
$(SLICE_VIEWS)/views.sdc: constraints/rop_slice.func.sdc
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

STAMP_FILES_rop_slice-views = flow/rop_slice/setup.tcl flow/rop_slice/views.tcl $(FLOW_COMMON) \
	$(SLICE_VIEWS)/views.sdc

$(SLICE_VIEWS)/rop_slice.lef $(SLICE_VIEWS)/rop_slice.v $(SLICE_VIEWS)/rop_slice.spef \
		$(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/rop_slice_$(corner).lib) &: \
		$(SLICE_VIEWS)/views.sdc $(BUILD)/stamps/rop_slice-views.sha $(BUILD)/rop_slice/final/rop_slice.def
	@mkdir -p $(BUILD)/rop_slice/logs
	for corner in $(SLICE_CORNERS); do \
		$(call flow_env,rop_slice) VIEW_CORNER=$$corner VIEW_SDC=$(SLICE_VIEWS)/views.sdc \
		$(PNR) -threads $(FLOW_THREADS) -exit flow/rop_slice/views.tcl \
		> $(BUILD)/rop_slice/logs/views-$$corner.log 2>&1 \
		|| { tail -30 $(BUILD)/rop_slice/logs/views-$$corner.log; exit 1; }; \
	done
	@# the copied netlist and SPEF keep the final stage's dates
	touch $(SLICE_VIEWS)/rop_slice.v $(SLICE_VIEWS)/rop_slice.spef

.PHONY: views-rop_slice
views-rop_slice: $(SLICE_LEF) $(SLICE_LIB)

# PICTURES IN THE DOCUMENTS

# The final pictures of both levels, scaled for the README.
.PHONY: doc-images
doc-images: $(foreach level,$(LEVELS),final-images-$(level))
	for level in $(LEVELS); do \
		convert $(BUILD)/$$level/final/$$level.png -resize 1000x doc/images/$$level.png || exit 1; \
	done
