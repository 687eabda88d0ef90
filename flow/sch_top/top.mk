# sch_top: synthesis with the partitions as black boxes by their views, the
# layout of the L from floorplan to stream, its sign-off and flat timing

TOP_BUILD := $(BUILD)/sch_top
TOP_PARTITIONS := sch_tile_w sch_tile_s sch_arb
TOP_MACROS := fakeregfile_128x64
FF_LIB_FILES := $(subst _SS_,_FF_,$(LIB_FILES))
TT_LIB_FILES := $(subst _SS_,_TT_,$(LIB_FILES))

# the top's own units: every RTL file that no partition reads, after the
# package, and the clock gate wrapper, which the partitions share
RTL_sch_top := rtl/sch_pkg.sv rtl/sch_clock_gate.sv \
  $(filter-out $(foreach l,$(TOP_PARTITIONS),$(RTL_$(l))),$(sort $(wildcard rtl/*.sv)))

# partitions: the views that their flow makes for the top (the abstract,
# and a timing view at SS, TT and FF from its filled layout), and the
# stream and filled database that their own sign-off names
partition_file = $(shell sed -n 's/^$(2) = "\(.*\)"/\1/p' signoff/$(1).toml)
$(foreach l,$(TOP_PARTITIONS),$(eval PARTITION_GDS_$(l) := $(call partition_file,$(l),gds)))
$(foreach l,$(TOP_PARTITIONS),$(eval PARTITION_DB_$(l) := $(basename $(call partition_file,$(l),def)).odb))
TOP_VIEW_LEFS := $(foreach l,$(TOP_PARTITIONS),$(BUILD)/$(l)/views/$(l).lef)
TOP_VIEW_LIBS := $(foreach l,$(TOP_PARTITIONS),$(BUILD)/$(l)/views/$(l)_ss.lib)
TOP_VIEW_FAST_LIBS := $(foreach l,$(TOP_PARTITIONS),$(BUILD)/$(l)/views/$(l)_ff.lib)
TOP_VIEW_TYPICAL_LIBS := $(foreach l,$(TOP_PARTITIONS),$(BUILD)/$(l)/views/$(l)_tt.lib)
MACRO_LIBS_sch_top := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(TOP_VIEW_LIBS)
TOP_MACRO_LEFS := $(foreach m,$(TOP_MACROS),$(TOP_BUILD)/views/$(m).lef)
MACRO_LEFS_sch_top := $(TOP_MACRO_LEFS) $(TOP_VIEW_LEFS)
SDC_FUNC_sch_top := constraints/sch_top_func.sdc
SDC_SHIFT_sch_top := constraints/sch_top_shift.sdc
TOP_SETTINGS := $(shell grep "=" flow/sch_top/settings.env | grep -v "^\#")

include tools/top.mk

top_env = DESIGN_NAME=sch_top PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
  TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" LIB_FILES="$(LIB_FILES)" \
  ADDITIONAL_LEFS="$(MACRO_LEFS_sch_top)" ADDITIONAL_LIBS="$(MACRO_LIBS_sch_top)" \
  SDC_FILE=$(SDC_FUNC_sch_top) NETLIST=$(TOP_BUILD)/1_synth.v \
  RESULTS_DIR=$(TOP_BUILD) REPORTS_DIR=$(TOP_BUILD)/reports \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7

.PHONY: sch_top-views sch_top-synth sch_top-floorplan sch_top-global-place sch_top-place sch_top-congestion \
  sch_top-cts sch_top-global-route sch_top-route sch_top-gds sch_top-signoff sch_top-flat-timing

sch_top-views: $(TOP_MACRO_LEFS)

# a run-time copy of the count RAM's abstract whose M4 obstruction covers
# the whole macro, as the tiles' memories' do: the platform's leaves a 0.1 um
# strip at each side, where the router put its vias on the pins and broke
# the spacing to the ends of the M4 supply bars 460 times
$(TOP_BUILD)/views/%.lef: $(PLATFORM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '/^ *SIZE/ { width = $$2; height = $$4 } /^ *OBS/ { obs = 1 } \
	  obs && /LAYER M4/ { print; cover = 1; next } \
	  cover && /RECT/ { print "    RECT 0 0 " width " " height " ;"; cover = 0; next } { print }' $< > $@
sch_top-synth: $(TOP_BUILD)/1_synth.v
sch_top-floorplan: $(TOP_BUILD)/2_floorplan.odb
sch_top-global-place: $(TOP_BUILD)/5_global_place.odb
sch_top-place: $(TOP_BUILD)/7_place.odb runs/sch_top_place.png

# synthesis
$(TOP_BUILD)/1_synth.inputs: $(TOP_MACRO_LEFS) $(TOP_VIEW_LIBS) $(TOP_VIEW_LEFS) FORCE
	$(call stamp,$(RTL_sch_top) $(SDC_FUNC_sch_top) tools/synth.tcl $(TOP_VIEW_LIBS) $(TOP_VIEW_LEFS) $(TOP_MACRO_LEFS),$(SYNTH_DONT_USE) $(LIB_FILES) $(TOOL_VERSIONS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.inputs
	rm -rf $(TOP_BUILD)/synth && mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,sch_top,$(TOP_BUILD)/synth)
	cp $(TOP_BUILD)/synth/netlist.v $@

# layout stages
TOP_COMMON := flow/setup.tcl flow/pins.tcl flow/sch_top/settings.env

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_COMMON) flow/sch_top/floorplan.tcl $(SDC_FUNC_sch_top)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(call top_stage,floorplan,flow/sch_top/floorplan.tcl)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/sch_top/pdn.tcl
	$(call top_stage,pdn,flow/sch_top/pdn.tcl)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/scan_swap.tcl
	$(call top_stage,scan_swap,flow/scan_swap.tcl)

$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/4_scan.odb flow/sch_top/global_place.tcl
	$(call top_stage,global_place,flow/sch_top/global_place.tcl)

$(TOP_BUILD)/6_stitch.odb: $(TOP_BUILD)/5_global_place.odb flow/sch_top/scan_stitch.tcl
	$(call top_stage,scan_stitch,flow/sch_top/scan_stitch.tcl)

$(TOP_BUILD)/7_place.odb: $(TOP_BUILD)/6_stitch.odb flow/sch_top/detail_place.tcl flow/sch_top/hooks.tcl $(TOP_HOOKS)
	$(call top_stage,detail_place,flow/sch_top/detail_place.tcl)

# clock tree and routing, each redone when the content of its inputs changes
TOP_CORNER_COMMON := flow/sch_top/corners.tcl flow/sch_top/hooks.tcl $(TOP_HOOKS) flow/sch_top/settings.env \
  $(SDC_FUNC_sch_top) $(SDC_SHIFT_sch_top) \
  $(TOP_VIEW_LIBS) $(TOP_VIEW_FAST_LIBS)

sch_top-cts: $(TOP_BUILD)/8_hold.odb
sch_top-global-route: $(TOP_BUILD)/9_global_route.odb
sch_top-route: $(TOP_BUILD)/13_fill.odb runs/sch_top_route.png

# the views' stages write each partition's mean clock arrival at its port
# registers beside its timing views, which the balance of the trunks reads
TOP_PORT_ARRIVALS := $(foreach l,$(TOP_PARTITIONS),$(foreach c,ss ff,$(BUILD)/$(l)/views/$(l)_$(c).port_arrival))
$(TOP_BUILD)/8_cts.inputs: $(TOP_BUILD)/7_place.odb $(TOP_VIEW_LIBS) $(TOP_VIEW_FAST_LIBS) FORCE
	$(call stamp,$< $(TOP_CORNER_COMMON) flow/sch_top/cts.tcl $(TOP_PORT_ARRIVALS),$(TOP_SETTINGS) $(TOOL_VERSIONS))

$(TOP_BUILD)/8_hold.inputs: $(TOP_BUILD)/8_cts.odb FORCE
	$(call stamp,$< $(TOP_CORNER_COMMON) flow/sch_top/cts_hold.tcl,$(TOP_SETTINGS) $(TOOL_VERSIONS))

$(TOP_BUILD)/9_global_route.inputs: $(TOP_BUILD)/8_hold.odb FORCE
	$(call stamp,$< $(TOP_CORNER_COMMON) flow/sch_top/global_route.tcl,$(TOP_SETTINGS) $(TOOL_VERSIONS))

$(TOP_BUILD)/10_route.inputs: $(TOP_BUILD)/9_global_route.odb FORCE
	$(call stamp,$< $(TOP_CORNER_COMMON) flow/sch_top/route.tcl,$(TOP_SETTINGS) $(TOOL_VERSIONS))

$(TOP_BUILD)/11_eco.inputs: $(TOP_BUILD)/10_route.odb FORCE
	$(call stamp,$< $(TOP_CORNER_COMMON) flow/sch_top/eco.tcl $(TOP_PORT_ARRIVALS),$(TOP_SETTINGS) $(TOOL_VERSIONS))

$(TOP_BUILD)/12_hold.inputs: $(TOP_BUILD)/11_eco.odb FORCE
	$(call stamp,$< $(TOP_CORNER_COMMON) flow/sch_top/hold.tcl,$(TOP_SETTINGS) $(TOOL_VERSIONS))

$(TOP_BUILD)/13_fill.inputs: $(TOP_BUILD)/12_hold.odb FORCE
	$(call stamp,$< $(TOP_CORNER_COMMON) flow/sch_top/fill.tcl,$(TOP_SETTINGS) $(TOOL_VERSIONS))

$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/8_cts.inputs
	$(call top_corner_stage,cts,flow/sch_top/cts.tcl)

$(TOP_BUILD)/8_hold.odb: $(TOP_BUILD)/8_hold.inputs
	$(call top_single_stage,cts_hold,flow/sch_top/cts_hold.tcl,ff)

$(TOP_BUILD)/9_global_route.odb: $(TOP_BUILD)/9_global_route.inputs
	$(call top_corner_stage,global_route,flow/sch_top/global_route.tcl)

$(TOP_BUILD)/10_route.odb: $(TOP_BUILD)/10_route.inputs
	$(call top_corner_stage,route,flow/sch_top/route.tcl)

$(TOP_BUILD)/11_eco.odb: $(TOP_BUILD)/11_eco.inputs
	$(call top_single_stage,eco,flow/sch_top/eco.tcl,ss)

$(TOP_BUILD)/12_hold.odb: $(TOP_BUILD)/12_hold.inputs
	$(call top_single_stage,hold,flow/sch_top/hold.tcl,ff)

$(TOP_BUILD)/13_fill.odb: $(TOP_BUILD)/13_fill.inputs
	$(call top_corner_stage,fill,flow/sch_top/fill.tcl)

# the top's stream with each partition's stream under its instances, by the
# platform's layer map; the count RAM has no layout
TOP_GDS := $(TOP_BUILD)/sch_top.gds
PARTITION_GDS := $(foreach l,$(TOP_PARTITIONS),$(PARTITION_GDS_$(l)))
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
sch_top-gds: $(TOP_GDS)

$(TOP_BUILD)/sch_top_gds.inputs: $(TOP_BUILD)/13_fill.odb $(PARTITION_GDS) FORCE
	$(call stamp,$(TOP_BUILD)/13_fill.def flow/sch_top/gds.py $(PARTITION_GDS) $(TOP_VIEW_LEFS),$(CELL_GDS))

$(TOP_GDS): $(TOP_BUILD)/sch_top_gds.inputs
	@echo "gds sch_top"
	@env GDS_DEF=$(TOP_BUILD)/13_fill.def GDS_TOP=sch_top GDS_OUT=$@ \
	  GDS_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_sch_top)" \
	  GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS="$(PARTITION_GDS)" GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -r flow/sch_top/gds.py > $(TOP_BUILD)/logs/gds.log 2>&1 || (tail -5 $(TOP_BUILD)/logs/gds.log; exit 1)

# the sign-off command on the routed top; its own folder is emptied by
# every run
TOP_SIGNOFF := $(BUILD)/signoff/sch_top
sch_top-signoff: $(TOP_SIGNOFF)/report.json

$(TOP_BUILD)/signoff.inputs: $(TOP_GDS) $(TOP_VIEW_TYPICAL_LIBS) FORCE
	$(call stamp,$(TOP_GDS) $(TOP_BUILD)/13_fill.def $(TOP_BUILD)/1_synth.v signoff/sch_top.toml signoff/sch_top.limits.toml \
	  $(SDC_FUNC_sch_top) $(SDC_SHIFT_sch_top) $(TOP_VIEW_LEFS) $(TOP_VIEW_LIBS) $(TOP_VIEW_FAST_LIBS) $(TOP_VIEW_TYPICAL_LIBS) \
	  $(RTL_sch_top),$(shell signoff --version 2>&1 | head -1))

# the check of levels reads the partitions' own whole runs, so they go first;
# TOP_SIGNOFF_ARGS=--record records the top's figures alone
TOP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
$(TOP_SIGNOFF)/report.json: $(TOP_BUILD)/signoff.inputs $(foreach l,$(TOP_PARTITIONS),$(BUILD)/signoff/$(l)/report.json)
	$(call signoff_run,sch_top,$(TOP_BUILD)/logs/signoff.log,$(TOP_SIGNOFF_ARGS))

# a trial global route of the placed top, for its congestion only
sch_top-congestion: $(TOP_BUILD)/reports/7_place_congestion.rpt

$(TOP_BUILD)/reports/7_place_congestion.rpt: $(TOP_BUILD)/7_place.odb flow/congestion.tcl
	$(call top_stage,congestion,flow/congestion.tcl)
	@cp $(TOP_BUILD)/logs/congestion.log $@

# the stages from the clock tree on see both corners, each with its views
top_corner_env = $(top_env) FAST_LIB_FILES="$(FF_LIB_FILES)" SHIFT_SDC_FILE=$(SDC_SHIFT_sch_top) \
  FAST_ADDITIONAL_LIBS="$(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) $(TOP_VIEW_FAST_LIBS)"

runs/sch_top_place.png: $(TOP_BUILD)/7_place.odb flow/sch_top/picture.tcl
	@echo "picture sch_top"
	@QT_QPA_PLATFORM=offscreen env $(top_env) PICTURE_DEF=$(TOP_BUILD)/7_place.def PICTURE_PNG=$(TOP_BUILD)/7_place.png \
	  openroad -no_init -no_splash -exit flow/sch_top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	@convert $(TOP_BUILD)/7_place.png -filter Box -resize 640x640 -colors 32 $@

runs/sch_top_route.png: $(TOP_BUILD)/13_fill.odb flow/sch_top/picture.tcl
	@echo "picture sch_top routed"
	@QT_QPA_PLATFORM=offscreen env $(top_env) PICTURE_DEF=$(TOP_BUILD)/13_fill.def PICTURE_PNG=$(TOP_BUILD)/13_fill.png \
	  openroad -no_init -no_splash -exit flow/sch_top/picture.tcl > $(TOP_BUILD)/logs/picture_route.log 2>&1
	@convert $(TOP_BUILD)/13_fill.png -filter Box -resize 640x640 -colors 32 $@

# flat timing across the levels at both corners and in both modes
flat_env = $(top_env) LEVELS="$(TOP_PARTITIONS)" BUILD_DIR=$(BUILD) \
  FAST_LIB_FILES="$(FF_LIB_FILES)" TYPICAL_LIB_FILES="$(TT_LIB_FILES)" \
  LEVEL_MACRO_LIBS="$(sort $(foreach l,$(TOP_PARTITIONS),$(MACRO_LIBS_$(l))) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib))" \
  LEVEL_MACRO_LEFS="$(sort $(foreach l,$(TOP_PARTITIONS),$(MACRO_LEFS_$(l))) $(foreach m,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef))" \
  SDC_FILES="$(SDC_FUNC_sch_top) $(SDC_SHIFT_sch_top)" REPORT=$(FLAT_REPORT) \
  $(foreach l,$(TOP_PARTITIONS),FLAT_DB_$(l)=$(PARTITION_DB_$(l))) FLAT_DB_sch_top=$(FLAT_DB_sch_top)
FLAT_REPORT := $(TOP_BUILD)/reports/flat_timing.rpt

# the routed database of every level; an earlier stage of the top is given
# on the command line, for example FLAT_DB_sch_top=build/sch_top/8_cts.odb
FLAT_DB_sch_top ?= $(TOP_BUILD)/13_fill.odb
FLAT_DBS = $(foreach l,$(TOP_PARTITIONS) sch_top,$(if $(filter sch_top,$(l)),$(FLAT_DB_sch_top),$(PARTITION_DB_$(l))))
sch_top-flat-timing: $(FLAT_REPORT)

$(TOP_BUILD)/flat_timing.inputs: $(FLAT_DBS) FORCE
	$(call stamp,$(FLAT_DBS) scripts/flat_timing.tcl $(SDC_FUNC_sch_top) $(SDC_SHIFT_sch_top),$(TOOL_VERSIONS))

$(FLAT_REPORT): $(TOP_BUILD)/flat_timing.inputs
	$(call flat_timing,$(TOP_BUILD)/logs/flat_timing.log)
	$(call flat_slack,$(FLAT_REPORT))

# a negative worst slack at any corner and mode, or a report without one,
# fails the rule and renames the report, so that the next make times again
define flat_slack
	@python3 scripts/flat_slack.py $(1) || { mv -f $(1) $(1:.rpt=.failed.rpt); exit 1; }
endef
