# Nuptse-SCH partitions: synthesis, floorplan and placement per level

LEVELS := sch_tile_w sch_tile_s sch_arb
THREADS ?= 4
BUILD := build

# a recipe fails where any command of a pipe fails, and a target whose recipe
# failed is deleted, so that the next make does not take it as current
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# platform views: slow corner, LVT then SLVT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_FILES := $(foreach vt,LVT SLVT,$(wildcard \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib))
FAST_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
VIEW_CORNERS := ss tt ff
TILE_MACROS := fakeram7_256x34 fakeram_32x46 fakeram7_64x28

# cells kept out of synthesis and repair: the platform's weak sizes, scan
# flops and clock gates (placed by swap and by the RTL), and the flop without a scan twin
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE_CELLS)

# level views and sources
define level_views
RTL_$(1) := $$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
MACROS_$(1) := $(2)
MACRO_LIBS_$(1) := $$(foreach m,$(2),$(LIB_DIR)/$$(m).lib)
MACRO_LEFS_$(1) := $$(foreach m,$(2),$(PLATFORM_DIR)/lef/$$(m).lef)
SDC_FUNC_$(1) := constraints/$(3)_func.sdc
SDC_SHIFT_$(1) := constraints/$(3)_shift.sdc
LEVEL_SETTINGS_$(1) := $$(shell grep "=" flow/$(1)/settings.env | grep -v "^#" | grep -v "^PINS_")
endef
$(eval $(call level_views,sch_tile_w,$(TILE_MACROS),sch_tile))
$(eval $(call level_views,sch_tile_s,$(TILE_MACROS),sch_tile))
$(eval $(call level_views,sch_arb,,sch_arb))

include tools/tools.mk

layout_env = DESIGN_NAME=$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
  TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" LIB_FILES="$(LIB_FILES)" \
  ADDITIONAL_LEFS="$(MACRO_LEFS_$(1))" ADDITIONAL_LIBS="$(MACRO_LIBS_$(1))" \
  SDC_FILE=$(SDC_FUNC_$(1)) NETLIST=$(BUILD)/$(1)/1_synth.v \
  RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6

# from the clock tree on, the fast corner and the shift mode too; the
# memories have one view, which serves both corners
corner_env = $(layout_env) FAST_LIB_FILES="$(FAST_LIB_FILES)" FAST_ADDITIONAL_LIBS="$(MACRO_LIBS_$(1))" \
  SHIFT_SDC_FILE=$(SDC_SHIFT_$(1))

# a stage is redone when the content of its inputs changes: each stage's
# stamp holds their hashes and is rewritten only when these differ
define stamp
	@mkdir -p $(dir $@) $(dir $@)logs $(dir $@)reports
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
FLOW_COMMON := flow/setup.tcl tools/layout_hooks.tcl
comma := ,
space := $(subst ,, )
EQUIV_BUDGET ?= 1800
CI_LEVEL := sch_tile_w

.PHONY: all synth floorplan place cts route gds views signoff congestion ir ci ci-tests ci-trace ci-eco ci-signoff ci-flow check-floorplan early early-sch_top $(foreach l,$(LEVELS),early-$(l)) clean FORCE
.SECONDARY:

all: place

synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/1_synth.v)
floorplan: $(foreach l,$(LEVELS),$(BUILD)/$(l)/2_floorplan.odb)
place: $(foreach l,$(LEVELS),$(BUILD)/$(l)/7_place.odb)
cts: $(foreach l,$(LEVELS),$(BUILD)/$(l)/8_cts.odb)
route: $(foreach l,$(LEVELS),$(BUILD)/$(l)/13_fill.odb)
gds: $(foreach l,$(LEVELS),$(BUILD)/$(l)/14_final.gds)
views: $(foreach l,$(LEVELS),$(foreach v,$(l).lef $(foreach c,$(VIEW_CORNERS),$(l)_$(c).lib),$(BUILD)/$(l)/views/$(v)))
signoff: $(foreach l,$(LEVELS),$(BUILD)/signoff/$(l)/report.json)

$(foreach l,$(LEVELS),$(eval $(l)-synth: $(BUILD)/$(l)/1_synth.v))
$(foreach l,$(LEVELS),$(eval $(l)-floorplan: $(BUILD)/$(l)/2_floorplan.odb))
$(foreach l,$(LEVELS),$(eval $(l)-place: $(BUILD)/$(l)/7_place.odb $(BUILD)/$(l)/7_place.png))
$(foreach l,$(LEVELS),$(eval $(l)-cts: $(BUILD)/$(l)/8_cts.odb))
$(foreach l,$(LEVELS),$(eval $(l)-route: $(BUILD)/$(l)/13_fill.odb $(BUILD)/$(l)/13_fill.png))
$(foreach l,$(LEVELS),$(eval $(l)-gds: $(BUILD)/$(l)/14_final.gds))
$(foreach l,$(LEVELS),$(eval $(l)-views: $(BUILD)/$(l)/views/$(l).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(l)/views/$(l)_$(c).lib)))
$(foreach l,$(LEVELS),$(eval $(l)-signoff: $(BUILD)/signoff/$(l)/report.json))
congestion: $(foreach l,$(LEVELS),$(BUILD)/$(l)/reports/7_place_congestion.rpt)
ir: $(foreach l,$(LEVELS),$(BUILD)/$(l)/reports/7_place_ir.rpt)

# synthesis
$(BUILD)/%/1_synth.inputs: FORCE
	$(call stamp,$(RTL_$*) $(SDC_FUNC_$*) tools/synth.tcl,$(SYNTH_DONT_USE) $(LIB_FILES) $(MACRO_LIBS_$*) $(TOOL_VERSIONS))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	rm -rf $(BUILD)/$*/synth && mkdir -p $(BUILD)/$*/synth
	$(call synthesize,$*,$(BUILD)/$*/synth)
	cp $(BUILD)/$*/synth/netlist.v $@

# layout stages, each from the database of the one before
$(BUILD)/%/2_floorplan.inputs: $(BUILD)/%/1_synth.v FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/$*/floorplan.tcl $(SDC_FUNC_$*),$(LEVEL_SETTINGS_$*) $(TOOL_VERSIONS))

$(BUILD)/%/3_pdn.inputs: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/pdn.tcl,$(LEVEL_SETTINGS_$*))

$(BUILD)/%/4_scan.inputs: $(BUILD)/%/3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/scan_swap.tcl,$(LEVEL_SETTINGS_$*))

$(BUILD)/%/5_global_place.inputs: $(BUILD)/%/4_scan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/global_place.tcl $(wildcard flow/$*/spares.tcl),$(LEVEL_SETTINGS_$*))

$(BUILD)/%/6_stitch.inputs: $(BUILD)/%/5_global_place.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/scan_stitch.tcl,$(LEVEL_SETTINGS_$*))

$(BUILD)/%/7_place.inputs: $(BUILD)/%/6_stitch.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/detail_place.tcl,$(LEVEL_SETTINGS_$*))

$(BUILD)/%/8_cts.inputs: $(BUILD)/%/7_place.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/cts.tcl flow/memory_clock.tcl flow/port_balance.tcl $(SDC_FUNC_$*) $(SDC_SHIFT_$*),$(LEVEL_SETTINGS_$*) $(FAST_LIB_FILES))

$(BUILD)/%/8_hold.inputs: $(BUILD)/%/8_cts.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/cts_hold.tcl $(SDC_FUNC_$*) $(SDC_SHIFT_$*),$(LEVEL_SETTINGS_$*) $(FAST_LIB_FILES))

$(BUILD)/%/9_global_route.inputs: $(BUILD)/%/8_hold.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/global_route.tcl $(SDC_FUNC_$*) $(SDC_SHIFT_$*),$(LEVEL_SETTINGS_$*) $(FAST_LIB_FILES))

$(BUILD)/%/10_route.inputs: $(BUILD)/%/9_global_route.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/detail_route.tcl $(SDC_FUNC_$*) $(SDC_SHIFT_$*),$(LEVEL_SETTINGS_$*) $(FAST_LIB_FILES))

$(BUILD)/%/11_eco.inputs: $(BUILD)/%/10_route.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/eco.tcl flow/port_balance.tcl $(SDC_FUNC_$*) $(SDC_SHIFT_$*),$(LEVEL_SETTINGS_$*) $(FAST_LIB_FILES))

$(BUILD)/%/12_hold.inputs: $(BUILD)/%/11_eco.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/hold.tcl $(SDC_FUNC_$*) $(SDC_SHIFT_$*),$(LEVEL_SETTINGS_$*) $(FAST_LIB_FILES))

$(BUILD)/%/13_fill.inputs: $(BUILD)/%/12_hold.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/fill.tcl $(SDC_FUNC_$*) $(SDC_SHIFT_$*),$(LEVEL_SETTINGS_$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.inputs
	$(call layout_stage,$*,floorplan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.inputs
	$(call layout_stage,$*,pdn)

$(BUILD)/%/4_scan.odb: $(BUILD)/%/4_scan.inputs
	$(call layout_stage,$*,scan_swap)

$(BUILD)/%/5_global_place.odb: $(BUILD)/%/5_global_place.inputs
	$(call layout_stage,$*,global_place)

$(BUILD)/%/6_stitch.odb: $(BUILD)/%/6_stitch.inputs
	$(call layout_stage,$*,scan_stitch)

$(BUILD)/%/7_place.odb: $(BUILD)/%/7_place.inputs
	$(call layout_stage,$*,detail_place)

$(BUILD)/%/8_cts.odb: $(BUILD)/%/8_cts.inputs
	$(call corner_stage,$*,cts)

$(BUILD)/%/8_hold.odb: $(BUILD)/%/8_hold.inputs
	$(call fast_stage,$*,cts_hold)

$(BUILD)/%/9_global_route.odb: $(BUILD)/%/9_global_route.inputs
	$(call corner_stage,$*,global_route)

$(BUILD)/%/10_route.odb: $(BUILD)/%/10_route.inputs
	$(call corner_stage,$*,detail_route)

$(BUILD)/%/11_eco.odb: $(BUILD)/%/11_eco.inputs
	$(call slow_stage,$*,eco)

$(BUILD)/%/12_hold.odb: $(BUILD)/%/12_hold.inputs
	$(call fast_stage,$*,hold)

$(BUILD)/%/13_fill.odb: $(BUILD)/%/13_fill.inputs
	$(call slow_stage,$*,fill)

$(BUILD)/%/reports/7_place_congestion.rpt: $(BUILD)/%/7_place.odb flow/congestion.tcl
	$(call layout_stage,$*,congestion)
	@cp $(BUILD)/$*/logs/congestion.log $@

$(BUILD)/%/reports/7_place_ir.rpt: $(BUILD)/%/7_place.odb flow/ir.tcl
	$(call layout_stage,$*,ir)
	@cp $(BUILD)/$*/logs/ir.log $@

# layout pictures of a placed and a routed level
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	@echo "picture $*"
	@QT_QPA_PLATFORM=offscreen env $(call layout_env,$(firstword $(subst /, ,$*))) PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ \
	  openroad -threads $(THREADS) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*.picture.log 2>&1
	@convert $@ -colors 24 PNG8:$@

# the final GDS: the filled DEF streamed by the platform's layer map, each
# cell as an instance of its drawn layout; the memories have no layout and
# stay empty cells, which sign-off takes as black boxes
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

$(BUILD)/%/14_final.gds: $(BUILD)/%/13_fill.odb flow/gds.py
	@echo "gds $*"
	@klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$*/13_fill.def -rd gds_file=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$*)" -rd cell_gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || (tail -5 $(BUILD)/$*/logs/gds.log; exit 1)

# views for the top: the abstract and a timing view at each corner, each
# corner in a session of its own, from the constraints without driving cells
VIEW_LIBS_ss := $(LIB_FILES)
VIEW_LIBS_tt := $(subst _SS_,_TT_,$(LIB_FILES))
VIEW_LIBS_ff := $(FAST_LIB_FILES)

define level_view_rules
$(BUILD)/$(1)/views/$(1).sdc: $(SDC_FUNC_$(1))
	@mkdir -p $$(dir $$@)
	grep -v "set_driving_cell" $$< > $$@

$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_ss.lib &: $(BUILD)/$(1)/13_fill.odb $(BUILD)/$(1)/views/$(1).sdc flow/views.tcl
	$$(call view_stage,$(1),ss,$(BUILD)/$(1)/views/$(1).lef)

$(BUILD)/$(1)/views/$(1)_tt.lib: $(BUILD)/$(1)/13_fill.odb $(BUILD)/$(1)/views/$(1).sdc flow/views.tcl
	$$(call view_stage,$(1),tt,)

$(BUILD)/$(1)/views/$(1)_ff.lib: $(BUILD)/$(1)/13_fill.odb $(BUILD)/$(1)/views/$(1).sdc flow/views.tcl
	$$(call view_stage,$(1),ff,)
endef
$(foreach l,$(LEVELS),$(eval $(call level_view_rules,$(l))))

# A whole sign-off run of a level: $(1) level, $(2) log, $(3) options. Only
# SIGNOFF PASS, or SIGNOFF OPEN with every failure on the pending list, passes
# the rule. Any other verdict or exit status fails it and renames the report
# to report.failed.json, so that the next make runs the level again.
define signoff_run
	@echo "signoff $(1)"
	@signoff run -j $(THREADS) $(3) signoff/$(1).toml --out $(BUILD)/signoff/$(1) > $(2) 2>&1; \
	  status=$$?; verdict=$$(tail -1 $(2)); echo "$$verdict"; \
	  case "$$status $$verdict" in "0 SIGNOFF PASS "*|"0 SIGNOFF OPEN "*) ;; \
	    *) echo "$(1): exit status $$status, not signed off"; \
	      mv -f $(BUILD)/signoff/$(1)/report.json $(BUILD)/signoff/$(1)/report.failed.json 2> /dev/null; exit 1 ;; esac
endef

# the whole sign-off run of a level, on the filled layout and its GDS;
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
$(BUILD)/signoff/%/report.json: $(BUILD)/%/14_final.gds $(BUILD)/%/13_fill.odb signoff/%.toml
	$(call signoff_run,$*,$(BUILD)/$*/logs/signoff.log,$(SIGNOFF_ARGS))

# continuous integration: the project's tests, the CI flow, and every placed
# level held to its floorplan settings and to the sign-off command's early checks
ci: tools-present ci-tests unit-top ci-trace ci-eco ci-signoff ci-flow check-floorplan early

# function checks of the sign-off command at every level: the testbench on
# the RTL, and at the top its coverage and mutants as well
SIGNOFF_THREADS ?= 12
ci-signoff:
	@for level in $(LEVELS); do \
	  signoff run -j $(SIGNOFF_THREADS) signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/ci-$$level > $(BUILD)/ci-signoff-$$level.log 2>&1 \
	    || { tail -20 $(BUILD)/ci-signoff-$$level.log; exit 1; }; tail -1 $(BUILD)/ci-signoff-$$level.log; done
	@signoff run -j $(SIGNOFF_THREADS) signoff/sch_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-sch_top > $(BUILD)/ci-signoff-sch_top.log 2>&1 \
	  || { tail -40 $(BUILD)/ci-signoff-sch_top.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN)|SIGNOFF" $(BUILD)/ci-signoff-sch_top.log

# match trace of the RTL against the reference model over the sustained workload
ci-trace:
	scripts/run_trace.sh

# revision B: its patches applied to a copy, and its match trace
ci-eco: trace-eco

ci-tests:
	python3 -m pytest -q tests

# the flow through global placement and scan stitching, held to its
# constraints, macros and supplies, then proved equal to the RTL
ci-flow: $(BUILD)/$(CI_LEVEL)/6_stitch.odb
	@echo "checks $(CI_LEVEL)"
	@env $(LEVEL_SETTINGS_$(CI_LEVEL)) $(call layout_env,$(CI_LEVEL)) CHECK_STAGE=6_stitch \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/checks.tcl > $(BUILD)/$(CI_LEVEL)/logs/checks.log 2>&1 \
	  || (grep FAIL $(BUILD)/$(CI_LEVEL)/reports/checks.rpt; tail -5 $(BUILD)/$(CI_LEVEL)/logs/checks.log; exit 1)
	$(call equivalence,$(CI_LEVEL),$(BUILD)/$(CI_LEVEL)/6_stitch.v,$(realpath $(BUILD))/$(CI_LEVEL)/equivalence)

# The top's constraints on a netlist of the top alone, synthesized with the
# partitions as black boxes, since CI builds no views of them. Paths into and
# out of the partitions are then not judged.
CI_TOP := $(BUILD)/ci-sch_top
TOP_ci-sch_top := sch_top
BLACKBOXES_ci-sch_top := sch_tile_w sch_tile_s sch_arb
RTL_ci-sch_top = $(RTL_sch_top) $(foreach l,$(BLACKBOXES_ci-sch_top),rtl/$(l).sv)
MACRO_LIBS_ci-sch_top = $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS_ci-sch_top = $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
SDC_FUNC_ci-sch_top = $(SDC_FUNC_sch_top)

$(CI_TOP)/1_synth.inputs: FORCE
	$(call stamp,$(RTL_ci-sch_top) $(SDC_FUNC_ci-sch_top) tools/synth.tcl,$(BLACKBOXES_ci-sch_top) $(SYNTH_DONT_USE) $(LIB_FILES) $(TOOL_VERSIONS))

$(CI_TOP)/1_synth.v: $(CI_TOP)/1_synth.inputs
	rm -rf $(CI_TOP)/synth && mkdir -p $(CI_TOP)/synth
	$(call synthesize,ci-sch_top,$(CI_TOP)/synth)
	cp $(CI_TOP)/synth/netlist.v $@

# constraints and taps of each placed level, and the top's constraints on
# its netlist, judged by the sign-off command; its best verdict here is
# SIGNOFF PARTIAL
define early_run
	@signoff run -j $(THREADS) signoff/$(1).toml --early $(2) --out $(BUILD)/signoff/$(1).early > $(3) 2>&1; \
	  status=$$?; verdict=$$(tail -1 $(3)); echo "$$verdict"; \
	  case "$$status $$verdict" in "0 SIGNOFF PARTIAL "*) ;; *) echo "$(1): early checks failed, exit status $$status"; exit 1 ;; esac
endef

early: $(foreach l,$(LEVELS),early-$(l)) early-sch_top
define early_rule
early-$(1): $(BUILD)/$(1)/7_place.odb
	$$(call early_run,$(1),$(BUILD)/$(1)/7_place.def,$(BUILD)/$(1)/logs/early.log)
endef
$(foreach l,$(LEVELS),$(eval $(call early_rule,$(l))))
early-sch_top: $(CI_TOP)/1_synth.v
	$(call early_run,sch_top,$(CI_TOP)/1_synth.v,$(CI_TOP)/early.log)

# placed levels held to their floorplan and scan settings
check-floorplan: place
	@for level in $(LEVELS); do python3 scripts/check_floorplan.py $(BUILD)/$$level/7_place.def flow/$$level/settings.env || exit 1; done

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:
-include flow/sch_top/top.mk
-include scripts/checks.mk

# every level of both revisions from a clean checkout to its sign-off,
# partitions first, then flat timing across the levels and the project's own
# checks on the routed netlists and layouts of every level, the checks of
# revision B, and the hand-off views of both revisions
ROUTED_CHECKS := SCAN_STAGE=13_fill SCAN_NETLIST_sch_top=$(BUILD)/sch_top/13_fill.v \
  MEASURE_DEF_sch_top=$(BUILD)/sch_top/13_fill.def
signoff: sch_top-signoff sch_top-flat-timing sch_top_eco-signoff sch_top_eco-flat-timing
	@status=0; $(MAKE) -k checks $(ROUTED_CHECKS) || status=1; $(MAKE) -k checks-eco || status=1; \
	  $(MAKE) handoff REVISION=base || status=1; $(MAKE) handoff REVISION=eco || status=1; exit $$status
-include eco/eco.mk
-include scripts/handoff.mk
