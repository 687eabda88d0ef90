# the top level: synthesis goes through synthesize in tools.mk; the layout
# stages and flat timing run in the router

# laypnr's own steps, which the top's stages call at named points
TOP_HOOKS := tools/top_hooks.tcl

# one stage of the top's layout: $(1) stage name, $(2) script
define top_stage
	@echo "$(1) sch_top"
	@env $(TOP_SETTINGS) $(top_env) LAYOUT_HOOKS=$(TOP_HOOKS) \
	$(PNR_TOOL) -threads $(THREADS) -no_init -exit $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1)
endef

# flat timing over the placed levels: each level's parasitics, then every
# corner and mode in a session of its own; $(1) log
define flat_timing
	@echo "flat timing"
	@rm -f $(1) $(FLAT_REPORT)
	@for level in $(TOP_PARTITIONS) sch_top; do \
	  env $(flat_env) FLAT_STEP=parasitics FLAT_LEVEL=$$level \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -exit scripts/flat_timing.tcl >> $(1) 2>&1 || { tail -20 $(1); exit 1; }; \
	done
	@for corner in ss ff; do for mode in func shift; do \
	  env $(flat_env) FLAT_STEP=timing FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -exit scripts/flat_timing.tcl >> $(1) 2>&1 || { tail -20 $(1); exit 1; }; \
	done; done
	@env $(flat_env) FLAT_STEP=timing FLAT_CORNER=tt FLAT_MODE=func \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -exit scripts/flat_timing.tcl >> $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

# one stage of the top at one corner alone, as sign-off times it: $(1) stage
# name, $(2) script, $(3) ss or ff
top_corner_libs = $(if $(filter ff,$(1)),LIB_FILES="$(FF_LIB_FILES)" \
  ADDITIONAL_LIBS="$(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(TOP_VIEW_FAST_LIBS)")
define top_single_stage
	@echo "$(1) sch_top"
	@env $(TOP_SETTINGS) $(top_env) $(call top_corner_libs,$(3)) STAGE_CORNER=$(3) SHIFT_SDC_FILE=$(SDC_SHIFT_sch_top) \
	  LAYOUT_HOOKS=$(TOP_HOOKS) \
	$(PNR_TOOL) -threads $(THREADS) -no_init -exit $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1)
endef

# one stage of the top from the clock tree on, with both corners: $(1) stage
# name, $(2) script
define top_corner_stage
	@echo "$(1) sch_top"
	@env $(TOP_SETTINGS) $(top_corner_env) LAYOUT_HOOKS=$(TOP_HOOKS) \
	$(PNR_TOOL) -threads $(THREADS) -no_init -exit $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1)
endef
