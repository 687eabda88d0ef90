# revision B: the frozen RTL, testbench and trace harness, copied and patched

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(shell find rtl tb tests/trace -type f))

.PHONY: eco-src trace-eco

eco-src: $(ECO_BUILD)/src.done

$(ECO_BUILD)/src.inputs: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk,)

# The copy is made afresh each time, so a patch never meets its own earlier
# result. A hunk that does not apply stops the build, and so does one whose
# context lines have changed, since patch would otherwise take it with fuzz.
$(ECO_BUILD)/src.done: $(ECO_BUILD)/src.inputs
	@echo "patched sources $(ECO_SRC)"
	@rm -rf $(ECO_SRC) $@ && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/trace $(ECO_SRC)/tests/
	@for file in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 --silent -d $(ECO_SRC) -i $(CURDIR)/$$file \
	    || { echo "$$file does not apply"; exit 1; }; done
	@if [ -n "$$(find $(ECO_SRC) -name '*.rej' -o -name '*.orig')" ]; then echo "rejected hunks in $(ECO_SRC)"; exit 1; fi
	@touch $@

# match trace of revision B against the model's revision B
trace-eco: $(ECO_BUILD)/src.done
	BUILD=$(BUILD) scripts/run_trace.sh --revision B

# revision B of the arbiter: the patched RTL synthesized, for the proof of
# the ECO's netlist, and the ECO script on the base's final routed database
ECO_ARB := $(BUILD)/sch_arb_eco
TOP_sch_arb_eco := sch_arb
RTL_sch_arb_eco := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sch_arb_eco.json"))["files"]))')
MACRO_LIBS_sch_arb_eco :=
MACRO_LEFS_sch_arb_eco :=
SDC_FUNC_sch_arb_eco := $(SDC_FUNC_sch_arb)
SDC_SHIFT_sch_arb_eco := $(SDC_SHIFT_sch_arb)
LEVEL_SETTINGS_sch_arb_eco := $(LEVEL_SETTINGS_sch_arb)

.PHONY: sch_arb_eco sch_arb_eco-signoff sch_top_eco sch_top_eco-signoff
sch_arb_eco: $(ECO_ARB)/14_final.gds $(ECO_ARB)/1_synth.v

$(ECO_ARB)/1_synth.inputs: $(ECO_BUILD)/src.done FORCE
	$(call stamp,$(RTL_sch_arb_eco) $(SDC_FUNC_sch_arb) tools/synth.tcl,$(SYNTH_DONT_USE) $(LIB_FILES) $(TOOL_VERSIONS))

$(ECO_ARB)/1_synth.v: $(ECO_ARB)/1_synth.inputs
	rm -rf $(ECO_ARB)/synth && mkdir -p $(ECO_ARB)/synth
	$(call synthesize,sch_arb_eco,$(ECO_ARB)/synth)
	cp $(ECO_ARB)/synth/netlist.v $@

$(ECO_ARB)/13_fill.inputs: $(BUILD)/sch_arb/13_fill.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) eco/sch_arb_rev_b.tcl $(SDC_FUNC_sch_arb) $(SDC_SHIFT_sch_arb),$(LEVEL_SETTINGS_sch_arb) $(FAST_LIB_FILES))

$(ECO_ARB)/13_fill.odb: $(ECO_ARB)/13_fill.inputs
	@echo "revision B sch_arb"
	@env $(LEVEL_SETTINGS_sch_arb) $(call corner_env,sch_arb) RESULTS_DIR=$(ECO_ARB) REPORTS_DIR=$(ECO_ARB)/reports \
	  BASE_DB=$(BUILD)/sch_arb/13_fill.odb \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -exit eco/sch_arb_rev_b.tcl > $(ECO_ARB)/logs/eco.log 2>&1 \
	  || (tail -20 $(ECO_ARB)/logs/eco.log; exit 1)

$(eval $(call level_view_rules,sch_arb_eco))

$(BUILD)/signoff/sch_arb_eco/report.json: $(ECO_ARB)/14_final.gds $(ECO_ARB)/13_fill.odb $(ECO_ARB)/1_synth.v signoff/sch_arb_eco.toml
	$(call signoff_run,sch_arb_eco,$(ECO_ARB)/logs/signoff.log,$(SIGNOFF_ARGS))
sch_arb_eco-signoff: $(BUILD)/signoff/sch_arb_eco/report.json

# revision B of the top: the base's routed top, unchanged, with the revised
# arbiter's stream and views
ECO_TOP := $(BUILD)/sch_top_eco
ECO_PARTITION_GDS := $(PARTITION_GDS_sch_tile_w) $(PARTITION_GDS_sch_tile_s) $(ECO_ARB)/14_final.gds
ECO_TOP_LEFS := $(TOP_MACRO_LEFS) $(BUILD)/sch_tile_w/views/sch_tile_w.lef $(BUILD)/sch_tile_s/views/sch_tile_s.lef $(ECO_ARB)/views/sch_arb_eco.lef
sch_top_eco: $(ECO_TOP)/sch_top.gds $(ECO_TOP)/13_fill.def

# revision B's top database is the base's, copied unchanged
$(ECO_TOP)/13_fill.def: $(TOP_BUILD)/13_fill.odb
	@mkdir -p $(dir $@)
	cp $(TOP_BUILD)/13_fill.def $@

$(ECO_TOP)/sch_top_gds.inputs: $(TOP_BUILD)/13_fill.odb $(ECO_PARTITION_GDS) $(ECO_ARB)/views/sch_arb_eco.lef FORCE
	$(call stamp,$(TOP_BUILD)/13_fill.def flow/sch_top/gds.py $(ECO_PARTITION_GDS) $(ECO_TOP_LEFS),$(CELL_GDS))

$(ECO_TOP)/sch_top.gds: $(ECO_TOP)/sch_top_gds.inputs
	@echo "gds sch_top revision B"
	@env GDS_DEF=$(TOP_BUILD)/13_fill.def GDS_TOP=sch_top GDS_OUT=$@ \
	  GDS_TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(SC_LEF) $(ECO_TOP_LEFS)" \
	  GDS_CELLS="$(CELL_GDS)" GDS_BLOCKS="$(ECO_PARTITION_GDS)" GDS_ALLOW_EMPTY='fake.*' \
	  klayout -zz -r flow/sch_top/gds.py > $(ECO_TOP)/logs/gds.log 2>&1 || (tail -5 $(ECO_TOP)/logs/gds.log; exit 1)

$(BUILD)/signoff/sch_top_eco/report.json: $(ECO_TOP)/sch_top.gds $(ECO_TOP)/13_fill.def $(ECO_ARB)/views/sch_arb_eco_ff.lib $(ECO_ARB)/views/sch_arb_eco_tt.lib \
  signoff/sch_top_eco.toml $(BUILD)/signoff/sch_arb_eco/report.json $(BUILD)/signoff/sch_tile_w/report.json $(BUILD)/signoff/sch_tile_s/report.json
	$(call signoff_run,sch_top_eco,$(ECO_TOP)/logs/signoff.log,$(TOP_SIGNOFF_ARGS))
sch_top_eco-signoff: $(BUILD)/signoff/sch_top_eco/report.json

# flat timing of revision B: the revised arbiter's routed database with the
# base's tiles and top, at both corners and in both modes
ECO_FLAT_REPORT ?= $(ECO_TOP)/reports/flat_timing.rpt
ECO_FLAT_BUILD ?= $(ECO_BUILD)
ECO_FLAT_DBS = $(PARTITION_DB_sch_tile_w) $(PARTITION_DB_sch_tile_s) $(ECO_ARB)/13_fill.odb $(FLAT_DB_sch_top)
.PHONY: sch_top_eco-flat-timing
sch_top_eco-flat-timing: $(ECO_FLAT_REPORT)

$(ECO_FLAT_BUILD)/sch_top/flat_timing.inputs: $(ECO_FLAT_DBS) FORCE
	$(call stamp,$(ECO_FLAT_DBS) scripts/flat_timing.tcl $(SDC_FUNC_sch_top) $(SDC_SHIFT_sch_top),$(TOOL_VERSIONS))

# The timing script writes the levels' netlists and parasitics under
# BUILD_DIR/sch_top/flat, so revision B's session gets a folder of its own as
# BUILD_DIR, and the arbiter's database in place of the base's.
$(ECO_FLAT_REPORT): private FLAT_REPORT = $(ECO_FLAT_REPORT)
$(ECO_FLAT_REPORT): private flat_env += BUILD_DIR=$(ECO_FLAT_BUILD) FLAT_DB_sch_arb=$(ECO_ARB)/13_fill.odb
$(ECO_FLAT_REPORT): $(ECO_FLAT_BUILD)/sch_top/flat_timing.inputs
	@mkdir -p $(dir $@)
	$(call flat_timing,$(ECO_FLAT_BUILD)/sch_top/logs/flat_timing.log)
	$(call flat_slack,$(ECO_FLAT_REPORT))

# the scan flush, the reset check and the skew across the partitions on
# revision B: the revised arbiter's routed netlist in place of the base's,
# the patched RTL, and revision B's flat timing; the top's clock tree is the
# base's, whose balance report the base's checks read
ECO_CHECKS := $(BUILD)/checks-eco
.PHONY: checks-eco
checks-eco: $(ECO_ARB)/13_fill.odb $(ECO_BUILD)/src.done
	$(MAKE) scan-flush-sch_arb scan-flush-flat reset-x measure-skew CHECKS=$(ECO_CHECKS) SCAN_STAGE=13_fill \
	  SCAN_NETLIST_sch_arb=$(ECO_ARB)/13_fill.v SCAN_REPORT_sch_arb=$(BUILD)/sch_arb/reports/6_scan_chains.rpt \
	  SCAN_NETLIST_sch_top=$(BUILD)/sch_top/13_fill.v RESET_X_RTL=$(ECO_SRC)/rtl SKEW_REPORTS=$(ECO_FLAT_REPORT)
