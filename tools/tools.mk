# synthesis by gatesyn, floorplan to placement by laypnr, equivalence by eqcheck

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
# every tool that CI and the flow call, present before anything runs
REQUIRED_TOOLS := signoff verilator poppy $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) openroad klayout
.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# synthesis of one level: $(1) level, $(2) output folder
define synthesize
	@echo "synthesis $(1)"
	@DESIGN=$(or $(TOP_$(1)),$(1)) SYNTH_DIR=$(2) THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" MACRO_LIBS="$(MACRO_LIBS_$(1))" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SC_LEF)" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	RTL_FILES="$(RTL_$(1))" SDC_FILE=$(SDC_FUNC_$(1)) BLACKBOXES="$(BLACKBOXES_$(1))" \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1
endef

# one stage of the layout flow: $(1) level, $(2) stage script in flow/
define layout_stage
	@echo "$(2) $(1)"
	@env $(LEVEL_SETTINGS_$(1)) $(call layout_env,$(1)) \
	LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)
endef

# a stage from the clock tree on, timed in both modes at both corners
define corner_stage
	@echo "$(2) $(1)"
	@env $(LEVEL_SETTINGS_$(1)) $(call corner_env,$(1)) \
	LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)
endef

# a stage timed at the slow corner alone, as sign-off times it
define slow_stage
	@echo "$(2) $(1)"
	@env $(LEVEL_SETTINGS_$(1)) $(call layout_env,$(1)) SHIFT_SDC_FILE=$(SDC_SHIFT_$(1)) \
	LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)
endef

# a stage timed at the fast corner alone, as sign-off times it
define fast_stage
	@echo "$(2) $(1)"
	@env $(LEVEL_SETTINGS_$(1)) $(call layout_env,$(1)) LIB_FILES="$(FAST_LIB_FILES)" SHIFT_SDC_FILE=$(SDC_SHIFT_$(1)) \
	LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)
endef

# a timing view at one corner: $(1) level, $(2) corner, $(3) abstract or nothing
define view_stage
	@echo "view $(1) $(2)"
	@env $(LEVEL_SETTINGS_$(1)) $(call layout_env,$(1)) LIB_FILES="$(VIEW_LIBS_$(2))" VIEW_CORNER=$(2) \
	  VIEW_SDC=$(BUILD)/$(1)/views/$(1).sdc VIEW_LIB=$(BUILD)/$(1)/views/$(1)_$(2).lib $(if $(3),VIEW_LEF=$(3)) \
	$(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/views.tcl > $(BUILD)/$(1)/views/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/views/$(1)_$(2).log; exit 1)
endef

# equivalence of a layout netlist with the RTL, in functional mode: the scan
# outputs are taken off both sides and scan_en is held low. The checker refuses
# paths through links and inputs in its own folder, hence the real path and eq/.
# $(1) level, $(2) netlist, $(3) work folder
define equivalence
	@echo "equivalence $(1)"
	@rm -rf $(3) && mkdir -p $(3)/eq
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIB_FILES) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	  --remove-port scan_out --findings $(3)/eq/findings.txt -o $(3)/eq/ref.v $(RTL_$(1)) > $(3)/ref.log 2>&1
	@python3 tools/drop_ports.py scan_out < $(2) > $(3)/eq/net.v
	@cp -r $(BUILD)/$(1)/synth/stages $(3)/eq/stages
	@{ echo "input_paths:"; \
	   echo "  - ['eq/ref.v', 'eq/ref.v.boxes']"; \
	   echo "  - ['eq/net.v', 'eq/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES) $(MACRO_LIBS_$(1)),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "hints: ['eq/stages']"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET)"; } > $(3)/job.yaml
	@cd $(3) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1 \
	  || (grep -i "verdict\|found difference" eqcheck.log | cut -c1-300; exit 1)
	@grep -i "verdict" $(3)/eqcheck.log | cut -c1-200
endef
