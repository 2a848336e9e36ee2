# HAND-OFF VIEWS

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_RUN ?= unrecorded
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_WORK := $(BUILD)/handoff.work

# Build folder of each level's final layout. Release 1.1 hands off the top of
# its ECO with the released slice; HANDOFF_BUILD_rop_top=build/rop_top hands
# off the top of release 1.0.
HANDOFF_BUILD_rop_slice ?= $(BUILD)/rop_slice
HANDOFF_BUILD_rop_top ?= $(BUILD)/rop_top_eco1

# Inputs. The hand-off runs no flow stage, so a missing input stops it
# rather than starting the layout again.
HANDOFF_INPUTS = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_BUILD_$(level))/final/$(level),.odb .def .gds .v .spef) \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) \
	$(SLICE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/rop_slice_$(corner).lib) \
	signoff/rop_top.sources.toml

# Router session on a final database
handoff_session = $(call flow_env,$(1)) BUILD_DIR=$(HANDOFF_BUILD_$(1)) HANDOFF_LEVEL=$(1) $(3) $(PNR) -threads $(FLOW_THREADS) -exit flow/handoff/$(2).tcl \
	> $(BUILD)/$(1)/logs/handoff-$(4).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/handoff-$(4).log; exit 1; }

# The new views replace the old folder only once the manifest is written.
.PHONY: handoff
handoff:
	@for file in $(HANDOFF_INPUTS); do test -r $$file || { echo "missing $$file"; exit 1; }; done
	@for view in $(SLICE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/rop_slice_$(corner).lib); do \
		[ $$view -nt $(BUILD)/rop_slice/final/rop_slice.def ] || { echo "$$view is older than the slice's final layout"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR).new $(HANDOFF_WORK)
	@mkdir -p $(addprefix $(HANDOFF_DIR).new/,$(LEVELS)) $(HANDOFF_WORK) $(addsuffix /logs,$(addprefix $(BUILD)/,$(LEVELS)))
	@echo "hand-off of $(LEVELS) into $(HANDOFF_DIR)"
	@$(foreach level,$(LEVELS),for ext in gds v spef; do \
		cp $(HANDOFF_BUILD_$(level))/final/$(level).$$ext $(HANDOFF_DIR).new/$(level)/ || exit 1; done;)
	@cp $(SLICE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_VIEWS)/rop_slice_$(corner).lib) $(HANDOFF_DIR).new/rop_slice/
	@for mode in $(HANDOFF_MODES); do \
		$(call handoff_session,rop_slice,constraints,HANDOFF_SDC=constraints/rop_slice.$$mode.sdc \
			HANDOFF_OUT=$(HANDOFF_DIR).new/rop_slice/rop_slice.$$mode.sdc,sdc-$$mode); \
		$(call handoff_session,rop_top,constraints,HANDOFF_SDC=constraints/rop_top.$$mode.sdc \
			HANDOFF_OUT=$(HANDOFF_DIR).new/rop_top/rop_top.$$mode.sdc,sdc-$$mode); \
	done
	@sed '/set_driving_cell/d' constraints/rop_top.func.sdc > $(HANDOFF_WORK)/rop_top.views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_session,rop_top,top_views,VIEW_CORNER=$$corner VIEW_SDC=$(HANDOFF_WORK)/rop_top.views.sdc \
			VIEW_LIB=$(HANDOFF_DIR).new/rop_top/rop_top_$$corner.lib VIEW_LEF=$(HANDOFF_DIR).new/rop_top/rop_top.lef,views-$$corner); \
	done
	@grep -h "^top views:" $(BUILD)/rop_top/logs/handoff-views-ss.log
	@python3 scripts/bump_grid.py $(HANDOFF_BUILD_rop_top)/final/rop_top.def --sources signoff/rop_top.sources.toml \
		--map $(HANDOFF_DIR).new/rop_top/rop_top.bumps.csv
	@python3 scripts/handoff_manifest.py $(HANDOFF_DIR).new --run "$(HANDOFF_RUN)"
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mv $(HANDOFF_DIR).new $(HANDOFF_DIR)
	@cat $(HANDOFF_DIR)/manifest.txt

# LIBERTY VIEWS AGAINST FLAT TIMING

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 3600
LIBERTY_DIR := $(CHECKS_DIR)/liberty
LIBERTY_LIMIT_PS ?= 5
LIBERTY_LEVELS ?= $(LEVELS)
LIBERTY_CORNERS ?= $(HANDOFF_CORNERS)
LIBERTY_SDC ?= constraints/rop_top.func.sdc
LIBERTY_SLICE_NETLIST ?= $(HANDOFF_DIR)/rop_slice/rop_slice.v
LIBERTY_TOP_NETLIST ?= $(HANDOFF_DIR)/rop_top/rop_top.v
LIBERTY_SLICE_SPEF ?= $(HANDOFF_DIR)/rop_slice/rop_slice.spef
LIBERTY_TOP_SPEF ?= $(HANDOFF_DIR)/rop_top/rop_top.spef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval LIBERTY_VIEW_$(level)_$(corner) ?= $(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib)))

# Surroundings of each level, from the top's functional SDC. The slice's views
# come from the slice's SDC, which has no exceptions, so the top's are taken
# out. The top's views are written without driving cells, and the writer
# ignores max delays, so these go too, and the check sets the port delays.
# Lines are dropped whole, so each of these commands must stand on one line.
liberty_context_rop_slice := sed -e '/^set_false_path/d' -e '/^set_multicycle_path/d' -e '/^set_max_delay/d' \
	-e '/^set_min_delay/d'
liberty_context_rop_top := sed -e '/set_driving_cell/d' -e '/^set_max_delay/d' -e '/^set_min_delay/d' \
	-e '/^set_input_delay/d' -e '/^set_output_delay/d'

# One timing session, and the comparison of a level at a corner
liberty_session = LEVEL=$(1) VIEW=$(2) CORNER=$(3) SDC_FILE=$(LIBERTY_DIR)/$(1).context.sdc \
	SLICE_NETLIST=$(LIBERTY_SLICE_NETLIST) TOP_NETLIST=$(LIBERTY_TOP_NETLIST) SLICE_SPEF=$(LIBERTY_SLICE_SPEF) \
	TOP_SPEF=$(LIBERTY_TOP_SPEF) SLICE_LIB=$(LIBERTY_VIEW_rop_slice_$(3)) TOP_LIB=$(LIBERTY_VIEW_rop_top_$(3)) \
	REPORT_DIR=$(LIBERTY_DIR) OUT=$(LIBERTY_DIR)/$(1)_$(2)_$(3).tsv FLOW_HOME=$(FLOW_HOME) \
	timeout $(CHECK_TIMEOUT_S) $(PNR) -no_init -threads $(CHECK_THREADS) -exit scripts/liberty_timing.tcl \
	> $(LIBERTY_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	|| { grep '^liberty: ' $(LIBERTY_DIR)/$(1)_$(2)_$(3).log || tail -3 $(LIBERTY_DIR)/$(1)_$(2)_$(3).log; echo FAIL; exit 1; }

liberty_level = $(call liberty_session,$(1),flat,$(2)); $(call liberty_session,$(1),model,$(2)); \
	tclsh scripts/liberty_check.tcl --level $(1) --corner $(2) --limit $(LIBERTY_LIMIT_PS) \
		--liberty $(LIBERTY_VIEW_$(1)_$(2)) --flat $(LIBERTY_DIR)/$(1)_flat_$(2).tsv \
		--model $(LIBERTY_DIR)/$(1)_model_$(2).tsv --report $(LIBERTY_DIR)/$(1)_$(2).rpt \
		> $(LIBERTY_DIR)/$(1)_$(2).log 2>&1; \
	check=$$?; grep -E '^(liberty: |FIGURE )' $(LIBERTY_DIR)/$(1)_$(2).log; \
	{ [ $$check -eq 0 ] && grep -qx PASS $(LIBERTY_DIR)/$(1)_$(2).log; } || status=1;

# One verdict over all levels and corners
.PHONY: check-liberty
check-liberty:
	@mkdir -p $(LIBERTY_DIR)
	@for file in $(LIBERTY_SDC) $(LIBERTY_SLICE_NETLIST) $(LIBERTY_TOP_NETLIST) $(LIBERTY_SLICE_SPEF) $(LIBERTY_TOP_SPEF) \
		$(foreach level,$(LEVELS),$(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_VIEW_$(level)_$(corner)))); do \
		test -r $$file || { echo "missing $$file"; echo FAIL; exit 1; }; \
	done
	@$(liberty_context_rop_slice) $(LIBERTY_SDC) > $(LIBERTY_DIR)/rop_slice.context.sdc
	@$(liberty_context_rop_top) $(LIBERTY_SDC) > $(LIBERTY_DIR)/rop_top.context.sdc
	@status=0; \
	$(foreach corner,$(LIBERTY_CORNERS),$(foreach level,$(LIBERTY_LEVELS),$(call liberty_level,$(level),$(corner)))) \
	if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; exit 1; fi
