# PROJECT CHECKS

CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 3600
# The timing, power and grid analyses of the checks run in the place-and-route
# tool, as the flow does.
CHECK_PNR ?= $(PNR)

# Final views of each level, as the flow leaves them
FINAL_NETLIST_rop_slice ?= $(BUILD)/rop_slice/final/rop_slice.v
FINAL_NETLIST_rop_top ?= $(BUILD)/rop_top/final/rop_top.v
FINAL_DEF_rop_slice ?= $(BUILD)/rop_slice/final/rop_slice.def
FINAL_DEF_rop_top ?= $(BUILD)/rop_top/final/rop_top.def
FINAL_SPEF_rop_slice ?= $(BUILD)/rop_slice/final/rop_slice.spef
FINAL_SPEF_rop_top ?= $(BUILD)/rop_top/final/rop_top.spef
FINAL_SLICE_LEF ?= $(BUILD)/rop_slice/views/rop_slice.lef

# The top is always read with the slice netlist under it
LEVEL_NETLISTS_rop_slice ?= $(FINAL_NETLIST_rop_slice)
LEVEL_NETLISTS_rop_top ?= $(FINAL_NETLIST_rop_slice) $(FINAL_NETLIST_rop_top)

# RTL as the design files list it, without a clock-gate model of their own.
# An ECO's checks read the design file of its patched copy.
CHECK_DESIGN_rop_slice ?= designs/rop_slice.json
CHECK_DESIGN_rop_top ?= designs/rop_top.json
design_file_sources = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + ["+incdir+" + i for i in d.get("inc") or []]))' $(1)))
check_rtl = $(filter-out %/ICGx2_ASAP7_75t_R.sv,$(call design_file_sources,$(CHECK_DESIGN_$(1))))

MACRO_MODELS := $(addprefix model/macros/,$(addsuffix .v,$(SLICE_MACROS)))
SIM_CELLS := $(CHECKS_DIR)/cells

$(SIM_CELLS)/cells.v $(SIM_CELLS)/icg.v $(SIM_CELLS)/icg_closed.v $(SIM_CELLS)/activity_cells.v &: scripts/sim_cells.tcl
	@FLOW_HOME=$(FLOW_HOME) tclsh scripts/sim_cells.tcl $(SIM_CELLS)

# The check's own lines from its log, then one verdict: PASS only where the tool
# ended with status 0 and the check printed PASS.
define verdict
status=$$?; grep -E '^(FIGURE |$(2))' $(1); \
if [ $$status -eq 0 ] && grep -qx PASS $(1); then echo PASS; \
else echo "exit status $$status, log $(1)"; echo FAIL; exit 1; fi
endef

# Stops a check whose inputs are missing
define need_files
for file in $(1); do test -r $$file || { echo "missing $$file"; echo FAIL; exit 1; }; done
endef

# The simulator's command line comes from the tools' make include.
sim_run = timeout $(CHECK_TIMEOUT_S) $(SIM_RUN) $(1)

# SCAN SHIFT

define scan_rules
SCAN_NETLISTS_$(1) ?= $$(LEVEL_NETLISTS_$(1))

.PHONY: check-scan-$(1)
check-scan-$(1): $(SIM_CELLS)/cells.v
	@mkdir -p $(CHECKS_DIR)/$(1)/scan
	@$$(call need_files,$$(SCAN_NETLISTS_$(1)))
	@LEVEL=$(1) OUT_DIR=$(CHECKS_DIR)/$(1)/scan NETLISTS="$$(SCAN_NETLISTS_$(1))" FLOW_HOME=$(FLOW_HOME) \
		$(CHECK_PNR) -no_init -threads $(CHECK_THREADS) -exit scripts/scan_shift.tcl \
		> $(CHECKS_DIR)/$(1)/scan/trace.log 2>&1 \
		|| { grep '^scan: ' $(CHECKS_DIR)/$(1)/scan/trace.log; tail -3 $(CHECKS_DIR)/$(1)/scan/trace.log; echo FAIL; exit 1; }
	@grep '^scan: ' $(CHECKS_DIR)/$(1)/scan/trace.log
	@$(call sim_run,scan_shift_tb) +incdir+$(CHECKS_DIR)/$(1)/scan \
		$(SIM_CELLS)/cells.v $(SIM_CELLS)/icg.v $(MACRO_MODELS) $$(SCAN_NETLISTS_$(1)) scripts/scan_shift_tb.sv \
		> $(CHECKS_DIR)/$(1)/scan/shift.log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/$(1)/scan/shift.log,chain )
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# RESET FROM ALL X

define xreset_rules
XRESET_NETLISTS_$(1) ?= $$(LEVEL_NETLISTS_$(1))
XRESET_RTL_$(1) ?= $$(call check_rtl,$(1))

.PHONY: check-xreset-$(1)
check-xreset-$(1): $(SIM_CELLS)/cells.v
	@mkdir -p $(CHECKS_DIR)/$(1)/xreset
	@$$(call need_files,$$(XRESET_NETLISTS_$(1)))
	@test -n "$$(strip $$(XRESET_RTL_$(1)))" || { echo "no RTL sources for $(1) in $$(CHECK_DESIGN_$(1))"; echo FAIL; exit 1; }
	@$(call sim_run,reset_xcheck_$(1)) +view=rtl \
		$$(XRESET_RTL_$(1)) $(SIM_CELLS)/cells.v $(SIM_CELLS)/icg_closed.v $(MACRO_MODELS) scripts/reset_xcheck.sv \
		> $(CHECKS_DIR)/$(1)/xreset/rtl.log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/$(1)/xreset/rtl.log,[a-z0-9_]+ unknown )
	@$(call sim_run,reset_xcheck_$(1)) +view=netlist \
		$(SIM_CELLS)/cells.v $(SIM_CELLS)/icg_closed.v $(MACRO_MODELS) $$(XRESET_NETLISTS_$(1)) scripts/reset_xcheck.sv \
		> $(CHECKS_DIR)/$(1)/xreset/netlist.log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/$(1)/xreset/netlist.log,[a-z0-9_]+ unknown )
endef

$(foreach level,$(LEVELS),$(eval $(call xreset_rules,$(level))))

# CLOCK-GATED SHARE OF FLOPS

define gating_rules
GATING_NETLISTS_$(1) ?= $$(LEVEL_NETLISTS_$(1))

.PHONY: check-gating-$(1)
check-gating-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	@LEVEL=$(1) NETLISTS="$$(GATING_NETLISTS_$(1))" FLOW_HOME=$(FLOW_HOME) \
		$(CHECK_PNR) -no_init -threads $(CHECK_THREADS) -exit scripts/gated_share.tcl \
		> $(CHECKS_DIR)/$(1)/gating.log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/$(1)/gating.log,gating: )
endef

$(foreach level,$(LEVELS),$(eval $(call gating_rules,$(level))))

# CLOCK SKEW AND INSERTION DELAY

SKEW_DEF_rop_slice ?= $(FINAL_DEF_rop_slice)
SKEW_DEF_rop_top ?= $(FINAL_DEF_rop_top)
SKEW_SPEF_rop_slice ?= $(FINAL_SPEF_rop_slice)
SKEW_SPEF_rop_top ?= $(FINAL_SPEF_rop_top)
SKEW_LEFS_rop_top ?= $(FINAL_SLICE_LEF)

define skew_rules
SKEW_SDC_$(1) ?= constraints/$(1).func.sdc

.PHONY: check-skew-$(1)
check-skew-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	@LEVEL=$(1) SKEW_DEF=$$(SKEW_DEF_$(1)) SKEW_SPEF=$$(SKEW_SPEF_$(1)) EXTRA_LEFS="$$(SKEW_LEFS_$(1))" \
		SDC_FILE=$$(SKEW_SDC_$(1)) FLOW_HOME=$(FLOW_HOME) \
		$(CHECK_PNR) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_skew.tcl \
		> $(CHECKS_DIR)/$(1)/skew.log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/$(1)/skew.log,skew: )
endef

$(foreach level,$(LEVELS),$(eval $(call skew_rules,$(level))))

# FLAT TIMING

FLAT_SLICE_NETLIST ?= $(FINAL_NETLIST_rop_slice)
FLAT_TOP_NETLIST ?= $(FINAL_NETLIST_rop_top)
FLAT_SLICE_SPEF ?= $(FINAL_SPEF_rop_slice)
FLAT_TOP_SPEF ?= $(FINAL_SPEF_rop_top)
FLAT_SDC_func ?= constraints/rop_top.func.sdc
FLAT_SDC_shift ?= constraints/rop_top.shift.sdc

define flat_rules
.PHONY: check-flat-timing-$(1)
check-flat-timing-$(1):
	@mkdir -p $(CHECKS_DIR)/flat
	@MODE=$(1) SDC_FILE=$$(FLAT_SDC_$(1)) SLICE_NETLIST=$$(FLAT_SLICE_NETLIST) TOP_NETLIST=$$(FLAT_TOP_NETLIST) \
		SLICE_SPEF=$$(FLAT_SLICE_SPEF) TOP_SPEF=$$(FLAT_TOP_SPEF) REPORT_DIR=$(CHECKS_DIR)/flat FLOW_HOME=$(FLOW_HOME) \
		timeout $(CHECK_TIMEOUT_S) $(CHECK_PNR) -no_init -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
		> $(CHECKS_DIR)/flat/$(1).log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/flat/$(1).log,flat: )
endef

$(foreach mode,func shift,$(eval $(call flat_rules,$(mode))))

# The modes run one after the other, since each session holds the whole block.
.PHONY: check-flat-timing
.NOTPARALLEL: check-flat-timing
check-flat-timing: check-flat-timing-func check-flat-timing-shift

# IDLE POWER

POWER_DIR := $(CHECKS_DIR)/rop_top/power
POWER_NETLISTS ?= $(LEVEL_NETLISTS_rop_top)
POWER_SLICE_SPEF ?= $(FINAL_SPEF_rop_slice)
POWER_TOP_SPEF ?= $(FINAL_SPEF_rop_top)
POWER_SDC ?= constraints/rop_top.func.sdc
POWER_BENCH_RTL ?= $(call check_rtl,rop_top)
POWER_BENCH ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(CHECK_DESIGN_rop_top) 2>/dev/null)
POWER_WORKLOAD_SAIF ?= $(POWER_DIR)/workload.saif
POWER_WORKLOAD_SCOPE ?= rop_tb/dut
POWER_IDLE_SAIF ?= $(POWER_DIR)/idle.saif
POWER_IDLE_SCOPE ?= idle_power_tb/dut
IDLE_START_NS ?= 1000
POWER_WORKLOAD_START_NS ?= $$(sed -n 1p $(POWER_DIR)/window.txt)

# The timing engine's reader keeps the escapes of names that hold brackets and
# '$', and then finds no such instance, so they are removed. A name with '/'
# would then split, and fails.
define clean_saif
! grep -q '\\/' $(1) || { echo "a name in $(1) holds /"; echo FAIL; exit 1; }; \
sed 's/\\//g' $(1) > $(2) && rm $(1)
endef

# The workload run gives its measured window on the RTL.
$(POWER_DIR)/window.txt: $(POWER_BENCH_RTL) $(POWER_BENCH) $(SIM_CELLS)/cells.v
	@mkdir -p $(@D)
	@test -n "$(strip $(POWER_BENCH))" || { echo "no bench files in $(CHECK_DESIGN_rop_top)"; echo FAIL; exit 1; }
	@$(call sim_run,rop_tb) $(POWER_BENCH_RTL) $(MACRO_MODELS) $(SIM_CELLS)/icg.v $(SIM_CELLS)/cells.v \
		$(POWER_BENCH) +test=workload > $(@D)/workload_rtl.log 2>&1 \
		|| { tail -5 $(@D)/workload_rtl.log; echo "workload run failed on the RTL"; echo FAIL; exit 1; }
	@sed -n 's/^FIGURE window_\(start\|end\)_ns //p' $(@D)/workload_rtl.log > $@.new; \
		test $$(wc -l < $@.new) -eq 2 || { echo "workload window not found in the RTL run"; echo FAIL; exit 1; }
	@mv $@.new $@

# The netlist run records activity over that window and is stopped at its end,
# so the idle and the checks that follow the window are left out. It must end
# by that stop and print the same window as the RTL did. The printed window is
# rounded to 0.1 ns, so the recorded one may be off by as much.
$(POWER_DIR)/workload.saif: $(POWER_DIR)/window.txt $(wildcard $(POWER_NETLISTS)) $(POWER_BENCH) $(SIM_CELLS)/activity_cells.v
	@$(call need_files,$(POWER_NETLISTS))
	@start_ps=$$(awk 'NR == 1 { printf "%d", $$1 * 1000 }' $<); \
		end_ps=$$(awk 'NR == 2 { printf "%d", $$1 * 1000 }' $<); \
		$(call sim_run,rop_tb) $(call sim_activity,$@.new,rop_tb.dut,$$start_ps) \
		$(call sim_stop,$$end_ps,$(@D)/workload.status) \
		$(SIM_CELLS)/activity_cells.v $(MACRO_MODELS) $(POWER_NETLISTS) $(POWER_BENCH) +test=workload \
		> $(@D)/workload_netlist.log 2>&1; \
		grep -q '^timeout ' $(@D)/workload.status \
		&& sed -n 's/^FIGURE window_\(start\|end\)_ns //p' $(@D)/workload_netlist.log | cmp -s - $< \
		|| { tail -5 $(@D)/workload_netlist.log; echo "netlist run did not reach the RTL's window"; echo FAIL; exit 1; }
	@$(call clean_saif,$@.new,$@)

# The idle run is as long as the workload's window.
$(POWER_DIR)/idle.saif: $(POWER_DIR)/window.txt $(wildcard $(POWER_NETLISTS)) tests/idle_power_tb.sv $(SIM_CELLS)/activity_cells.v
	@$(call need_files,$(POWER_NETLISTS))
	@window_ns=$$(awk 'NR == 1 { start = $$1 } NR == 2 { print $$1 - start }' $<); \
		$(call sim_run,idle_power_tb) $(call sim_activity,$@.new,idle_power_tb.dut,$$(($(IDLE_START_NS) * 1000))) \
		$(SIM_CELLS)/activity_cells.v $(MACRO_MODELS) $(POWER_NETLISTS) tests/idle_power_tb.sv \
		+window_start_ns=$(IDLE_START_NS) +window_ns=$$window_ns > $(@D)/idle.log 2>&1 \
		&& grep -qx PASS $(@D)/idle.log \
		|| { tail -5 $(@D)/idle.log; echo "idle run failed"; echo FAIL; exit 1; }
	@$(call clean_saif,$@.new,$@)

.PHONY: check-idle-power
check-idle-power: $(POWER_WORKLOAD_SAIF) $(POWER_IDLE_SAIF)
	@mkdir -p $(POWER_DIR)
	@SLICE_NETLIST=$(word 1,$(POWER_NETLISTS)) TOP_NETLIST=$(word 2,$(POWER_NETLISTS)) \
		SLICE_SPEF=$(POWER_SLICE_SPEF) TOP_SPEF=$(POWER_TOP_SPEF) SDC_FILE=$(POWER_SDC) \
		WORKLOAD_SAIF=$(POWER_WORKLOAD_SAIF) WORKLOAD_SCOPE=$(POWER_WORKLOAD_SCOPE) \
		IDLE_SAIF=$(POWER_IDLE_SAIF) IDLE_SCOPE=$(POWER_IDLE_SCOPE) FLOW_HOME=$(FLOW_HOME) \
		WORKLOAD_START_NS=$(POWER_WORKLOAD_START_NS) IDLE_START_NS=$(IDLE_START_NS) \
		timeout $(CHECK_TIMEOUT_S) $(CHECK_PNR) -no_init -threads $(CHECK_THREADS) -exit scripts/idle_power.tcl \
		> $(POWER_DIR)/power.log 2>&1; \
		$(call verdict,$(POWER_DIR)/power.log,power: )

# UTILIZATION AT THE FLOORPLAN

UTIL_DEF_rop_slice ?= $(BUILD)/rop_slice/floorplan.def

.PHONY: check-utilization-rop_slice
check-utilization-rop_slice:
	@mkdir -p $(CHECKS_DIR)/rop_slice
	@$(call need_files,$(UTIL_DEF_rop_slice))
	@LEVEL=rop_slice FLOORPLAN_DEF=$(UTIL_DEF_rop_slice) FLOW_HOME=$(FLOW_HOME) \
		$(CHECK_PNR) -no_init -threads $(CHECK_THREADS) -exit scripts/utilization.tcl \
		> $(CHECKS_DIR)/rop_slice/utilization.log 2>&1; \
		$(call verdict,$(CHECKS_DIR)/rop_slice/utilization.log,utilization: )

# CELL LIST AND SLVT SHARE

# The synthesized, placed and final netlists of a level are audited, and the
# final layout too, whose clock nets show which buffers and inverters the tree
# builder used. The placed netlist is the first with scan flops.
define cell_rules
PLACED_NETLIST_$(1) ?= $(BUILD)/$(1)/place.v
CELL_NETLISTS_$(1) ?= $$(NETLIST_$(1)) $$(PLACED_NETLIST_$(1)) $$(FINAL_NETLIST_$(1))
CELL_DEF_$(1) ?= $$(FINAL_DEF_$(1))
SLVT_NETLIST_$(1) ?= $$(FINAL_NETLIST_$(1))

.PHONY: check-cells-$(1) check-slvt-$(1)
check-cells-$(1): $(CELLS_DIR)/approved.txt
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$$(call need_files,$$(CELL_NETLISTS_$(1)) $$(CELL_DEF_$(1)))
	@timeout $(CHECK_TIMEOUT_S) tclsh scripts/cell_audit.tcl --cells $(CELLS_DIR) --level $(1) --check list \
		$$(CELL_NETLISTS_$(1)) $$(CELL_DEF_$(1)) > $(CHECKS_DIR)/$(1)/cells.log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/$(1)/cells.log,cells: )

check-slvt-$(1): $(CELLS_DIR)/approved.txt
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$$(call need_files,$$(SLVT_NETLIST_$(1)))
	@timeout $(CHECK_TIMEOUT_S) tclsh scripts/cell_audit.tcl --cells $(CELLS_DIR) --level $(1) --check slvt \
		$$(SLVT_NETLIST_$(1)) > $(CHECKS_DIR)/$(1)/slvt.log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/$(1)/slvt.log,cells: )
endef

$(foreach level,$(LEVELS),$(eval $(call cell_rules,$(level))))

# CELLS BY KIND AND UNIT

# The final layout's cells by kind, and the synthesized netlist's by unit. It
# fails on a cell of no known kind.
define kind_rules
.PHONY: check-kinds-$(1)
check-kinds-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	@$$(call need_files,$$(FINAL_DEF_$(1)) $$(NETLIST_$(1)))
	@{ timeout $(CHECK_TIMEOUT_S) tclsh scripts/cell_kinds.tcl $$(FINAL_DEF_$(1)) \
		&& timeout $(CHECK_TIMEOUT_S) tclsh scripts/cell_kinds.tcl --netlist $$(NETLIST_$(1)); } \
		> $(CHECKS_DIR)/$(1)/kinds.log 2>&1; \
		$$(call verdict,$(CHECKS_DIR)/$(1)/kinds.log,(kinds|units|unit_kinds): )
endef

$(foreach level,$(LEVELS),$(eval $(call kind_rules,$(level))))

# ALL

.PHONY: checks
.NOTPARALLEL: checks
checks: check-utilization-rop_slice \
	$(foreach level,$(LEVELS),check-cells-$(level) check-slvt-$(level) check-kinds-$(level)) \
	$(foreach level,$(LEVELS),check-scan-$(level) check-xreset-$(level) check-gating-$(level) check-skew-$(level)) \
	check-flat-timing check-idle-power check-bumps

# SUPPLY BUMPS OF THE TOP

# Sign-off feeds the top's grid at the bump pads listed in the sources file,
# which must follow the M9 straps of the final layout.
BUMP_DIR := $(CHECKS_DIR)/rop_top/bumps
BUMP_DEF ?= $(FINAL_DEF_rop_top)
BUMP_SOURCES ?= signoff/rop_top.sources.toml

.PHONY: check-bumps
check-bumps:
	@mkdir -p $(BUMP_DIR)
	@$(call need_files,$(BUMP_DEF) $(BUMP_SOURCES))
	@python3 scripts/bump_grid.py $(BUMP_DEF) --toml $(BUMP_DIR)/sources.toml || { echo FAIL; exit 1; }
	@cmp -s $(BUMP_DIR)/sources.toml $(BUMP_SOURCES) \
		|| { echo "bumps: $(BUMP_SOURCES) differs from the M9 straps of $(BUMP_DEF)"; echo FAIL; exit 1; }
	@echo PASS
