# TOOLS

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PNR_HOOKS ?= tools/pnr_hooks.tcl
PNR_EDIT_HOOKS ?= tools/pnr_edit_hooks.tcl

SYNTH_THREADS ?= 4
SYNTH_VT ?= RVT LVT
SYNTH_EFFORT ?= medium
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
# The equivalence checker's solver alone, for the ECO's exact comparison of two
# nets: SOLVER FILE.cnf FILE.proof, exit 10 satisfiable and 20 unsatisfiable.
SAT_SOLVER ?= $(EQUIV) sat

BUILD ?= build
CELLS_DIR ?= $(BUILD)/cells
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_MACROS = fakeram_256x128 fakeram7_64x28 fakeregfile_128x64 fakeregfile_32x46

# RTL and include folders of a level, as its design file lists them
design_sources = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + ["+incdir+" + i for i in d.get("inc") or []]))' designs/$(1).json))

# Slow-corner views in the order that synthesis reads them
synth_liberty = $(foreach vt,$(SYNTH_VT),$(foreach family,SEQ INVBUF SIMPLE AO OA,$(lastword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))))

# SYNTHESIS

define synth_rules
$(BUILD)/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc designs/$(1).json $(CELLS_DIR)/synth_dont_use.txt \
		$(filter-out +incdir+%,$(call design_sources,$(1))) $(2)
	@mkdir -p $$(@D)
	@echo "synthesis of $(1) into $$(@D)"
	@SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
		$(SYNTH) tools/synth.tcl $(1) $$(@D) $(CELLS_DIR) $(call design_sources,$(1)) > $$(@D)/synth.log 2>&1 \
		|| { tail -40 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $$(@D)/synth.log

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef

$(eval $(call synth_rules,rop_slice))
$(eval $(call synth_rules,rop_top,$(wildcard $(BUILD)/rop_slice/views/rop_slice_ss.lib)))

# EQUIVALENCE

# The checker refuses paths through links, so it runs in the real folder of the level, with
# its inputs one folder below. An x in the RTL, as the findings list it, lets any value pass.
define equiv_rules
$(BUILD)/$(1)/equiv/equivalent: $(BUILD)/$(1)/synth/$(1).v tools/equiv_job.yaml.in
	@mkdir -p $$(@D)
	@echo "equivalence of $(1) in $$(@D)"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call synth_liberty) $(3)) --threads $(EQUIV_THREADS) \
		-o $$(@D)/$(1).ref.v --findings $$(@D)/findings.txt $(call design_sources,$(1)) > $$(@D)/ref.log 2>&1 \
		|| { tail -20 $$(@D)/ref.log; exit 1; }
	@sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(2)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
		-e "s|@LIBERTY@|$$(foreach lib,$(call synth_liberty) $(3),'$$(lib)',)|" -e "s|,\]|]|" \
		-e "s|@GOLDEN_X@|$$$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $$(@D)/findings.txt && echo dont_care || echo free)|" \
		tools/equiv_job.yaml.in > $$(@D)/job.yaml
	@rm -f $$@
	@cd $$(realpath $(BUILD)/$(1)) && $(EQUIV) --config equiv/job.yaml > equiv/eqcheck.out 2>&1; \
		status=$$$$?; grep -h "Verdict" equiv/eqcheck.out; exit $$$$status
	@touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $(BUILD)/$(1)/equiv/equivalent
endef

$(eval $(call equiv_rules,rop_slice,'clk',$(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(SLICE_MACROS)))))

# EQUIVALENCE AFTER PLACEMENT

# The placed netlist has scan flops and stitched chains. The check holds scan
# enable and test mode at 0, and takes the scan outputs off both sides, since
# the RTL ties them low. Repair may use any threshold voltage, so every
# flavour's views are read.
place_liberty = $(foreach vt,RVT LVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA,$(lastword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))))

define equiv_place_rules
$(BUILD)/$(1)/equiv_place/equivalent: $(BUILD)/$(1)/place.odb tools/equiv_place_job.yaml.in
	@mkdir -p $$(@D)
	@echo "equivalence of the placed $(1) in $$(@D)"
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call place_liberty) $(3)) --threads $(EQUIV_THREADS) \
		--remove-port scan_out -o $$(@D)/$(1).ref.v --findings $$(@D)/findings.txt $(call design_sources,$(1)) \
		> $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }
	@python3 tools/strip_port.py $(BUILD)/$(1)/place.v scan_out $$(@D)/$(1).place.v
	@sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(2)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
		-e "s|@LIBERTY@|$$(foreach lib,$(call place_liberty) $(3),'$$(lib)',)|" -e "s|,\]|]|" \
		-e "s|@GOLDEN_X@|$$$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $$(@D)/findings.txt && echo dont_care || echo free)|" \
		tools/equiv_place_job.yaml.in > $$(@D)/job.yaml
	@rm -f $$@
	@cd $$(realpath $(BUILD)/$(1)) && $(EQUIV) --config equiv_place/job.yaml > equiv_place/eqcheck.out 2>&1; \
		status=$$$$?; grep -h "Verdict" equiv_place/eqcheck.out; exit $$$$status
	@touch $$@

.PHONY: equiv-place-$(1)
equiv-place-$(1): $(BUILD)/$(1)/equiv_place/equivalent
endef

$(eval $(call equiv_place_rules,rop_slice,'clk',$(addprefix $(KIT_LIB_DIR)/,$(addsuffix .lib,$(SLICE_MACROS)))))

# SIMULATOR COMMAND LINE

# Netlists and RTL alike run in four states, from X, with cell timing off.
# Every file runs at 1 ps, since the cell models' 10 ps would otherwise set the
# step and stretch the bench's 1.111 ns clock to 1.12 ns. Activity is written
# for one scope from a start time in ps, and a run can be stopped at a time in
# ps with a status file that tells how it ended.
CHECK_THREADS ?= 4
SIM_RUN ?= $(SIM) sim -nospecify --timescale-override 1ns/1ps --threads $(CHECK_THREADS) --top
sim_activity ?= --activity $(1) --activity-scope $(2) --activity-from $(3)
sim_stop ?= -timeout $(1) --status $(2) --status-ended

# PRESENCE

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# SYNTHESIS OF A PATCHED COPY

# A level's RTL from a design file that make writes (an ECO's patched copy), so
# the file list is read when the recipe runs. $(1) is the level, $(2) the
# output folder, $(3) the design file, $(4) further inputs.
json_sources = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + ["+incdir+" + i for i in d.get("inc") or []]))' $(1)

define synth_copy_rules
$(2)/$(1).v: tools/synth.tcl constraints/$(1).func.sdc $(3) $(CELLS_DIR)/synth_dont_use.txt $(4)
	@mkdir -p $$(@D)
	@echo "synthesis of the patched $(1) into $$(@D)"
	@sources=$$$$($(call json_sources,$(3))) || exit 1; \
		SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
		$(SYNTH) tools/synth.tcl $(1) $$(@D) $(CELLS_DIR) $$$$sources > $$(@D)/synth.log 2>&1 \
		|| { tail -40 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $$(@D)/synth.log
endef

# POINTS AT WHICH TWO NETLISTS DIFFER

# For a functional ECO: the registers, macro pins and ports whose logic the
# patch changes, from the synthesized netlists of both RTLs. Registers pair by
# name or behaviour, and a clock gate may stand for an enable, so only real
# changes are listed. $(1) is the list, $(2) the released netlist, $(3) the
# patched one, $(4) further libraries.
define equiv_points_rules
$(1): $(2) $(3) tools/equiv_points.py $(4)
	@rm -rf $$(@D)/equiv && mkdir -p $$(@D)/equiv/in
	@cp $(2) $$(@D)/equiv/in/released.v && cp $(3) $$(@D)/equiv/in/patched.v
	@cd $$$$(realpath $$(@D)/equiv) && $(EQUIV) in/released.v in/patched.v --top rop_top \
		$(addprefix --lib ,$(call synth_liberty) $(abspath $(4))) --mode settled --clock clk --clock reg_clk \
		--threads $(EQUIV_THREADS) --wall $(EQUIV_BUDGET_S) --report report.json --log eqcheck.log \
		> eqcheck.out 2>&1; status=$$$$?; \
		[ $$$$status -le 1 ] || { tail -5 eqcheck.out; echo "equivalence search ended with $$$$status"; exit 1; }
	@python3 tools/equiv_points.py $$(@D)/equiv/report.json > $$@.new && mv $$@.new $$@
	@echo "$$$$(wc -l < $$@) points differ between the released and the patched netlist"
endef
