# LAYOUT

FLOW_THREADS ?= 4
OPENROAD ?= openroad
CELL_LIST ?= $(CELLS_DIR)/approved.txt
FLOW_COMMON := flow/common/kit.tcl flow/common/scan.tcl flow/common/floorplan.tcl flow/common/judge.tcl

NETLIST_rop_slice ?= $(BUILD)/rop_slice/synth/rop_slice.v
NETLIST_rop_top ?= $(BUILD)/rop_top/synth/rop_top.v
SDC_rop_slice ?= constraints/rop_slice.func.sdc
SDC_rop_top ?= constraints/rop_top.func.sdc
SLICE_LEF := $(BUILD)/rop_slice/rop_slice.lef
SLICE_LIB := $(BUILD)/rop_slice/views/rop_slice_ss.lib

# Every stage reads the database of the one before and writes its own, with a
# DEF beside it. A stage runs again when its scripts change in content, or when
# the stage before it has run.
flow_env = FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD)/$(1) CELL_LIST=$(CELL_LIST) \
	NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB)

define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	$(call flow_env,$(1)) $(PNR) -threads $(FLOW_THREADS) -exit flow/$(1)/$(2).tcl \
		> $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

define layout_rules
STAMP_FILES_$(1)-floorplan = flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(FLOW_COMMON)
STAMP_FILES_$(1)-pdn = flow/$(1)/setup.tcl flow/$(1)/pdn.tcl $(FLOW_COMMON)
STAMP_FILES_$(1)-place = flow/$(1)/setup.tcl flow/$(1)/place.tcl $(FLOW_COMMON) $(SDC_$(1))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/stamps/$(1)-floorplan.sha $(NETLIST_$(1)) $(CELL_LIST) $(2)
	$$(call run_stage,$(1),floorplan)

$(BUILD)/$(1)/pdn.odb $(4) &: $(BUILD)/stamps/$(1)-pdn.sha $(BUILD)/$(1)/floorplan.odb
	$$(call run_stage,$(1),pdn)

$(BUILD)/$(1)/place.odb: $(BUILD)/stamps/$(1)-place.sha $(BUILD)/$(1)/pdn.odb
	$$(call run_stage,$(1),place)
	@cat $(BUILD)/$(1)/reports/place_summary.txt

.PHONY: floorplan-$(1) pdn-$(1) place-$(1) images-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb

images-$(1): $(BUILD)/$(1)/place.odb
	for stage in floorplan pdn place; do \
		QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) EXTRA_LEFS="$(3)" \
		IMAGE_DEF=$(abspath $(BUILD)/$(1))/$$$$stage.def IMAGE_PNG=$(abspath $(BUILD)/$(1))/$$$$stage.png \
		DENSITY_PNG=$(abspath $(BUILD)/$(1))/$$$$stage.density.png \
		$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/common/image.tcl \
		> $(BUILD)/$(1)/logs/image-$$$$stage.log 2>&1 || exit 1; \
	done

check-floorplan-$(1): $(BUILD)/$(1)/place.odb
	FLOW_HOME=$(FLOW_HOME) LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/place.def EXTRA_LEFS="$(3)" \
		$(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl
endef

$(eval $(call layout_rules,rop_slice,,,$(SLICE_LEF)))
$(eval $(call layout_rules,rop_top,$(SLICE_LEF),$(abspath $(SLICE_LEF))))

.PHONY: check-floorplan
check-floorplan: check-floorplan-rop_slice check-floorplan-rop_top
