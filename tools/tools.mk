# synthesis by gatesyn, floorplan to placement by laypnr, equivalence by eqcheck

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# synthesis of one level: $(1) level, $(2) output folder
define synthesize
	@echo "synthesis $(1)"
	@DESIGN=$(1) SYNTH_DIR=$(2) THREADS=$(THREADS) \
	SYNTH_LIBS="$(LIB_FILES)" MACRO_LIBS="$(MACRO_LIBS_$(1))" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(SC_LEF)" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	RTL_FILES="$(RTL_$(1))" SDC_FILE=$(SDC_FUNC_$(1)) \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1
endef

# one stage of the layout flow: $(1) level, $(2) stage script in flow/
define layout_stage
	@echo "$(2) $(1)"
	@env $(LEVEL_SETTINGS_$(1)) $(call layout_env,$(1)) \
	$(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)
endef
