# the project's own checks beside the sign-off command

include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_LEVELS := sch_tile_w sch_tile_s sch_arb sch_top
TOP_BLOCKS := sch_tile_w sch_tile_s sch_arb

# each level's netlist of SCAN_STAGE, its DEF where the stage writes no
# netlist, or the one given, for example
# make scan-flush SCAN_STAGE=8_cts SCAN_NETLIST_sch_top=build/sch_top/9_route.def
SCAN_STAGE ?= 7_place
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(firstword $(wildcard $(BUILD)/$(1)/$(SCAN_STAGE).v) $(BUILD)/$(1)/$(SCAN_STAGE).def))
scan_report = $(or $(SCAN_REPORT_$(1)),$(BUILD)/$(1)/reports/6_scan_chains.rpt)

.PHONY: checks scan-flush scan-flush-flat reset-x reset-x-rtl reset-x-netlist unit-top measure measure-vt measure-top measure-skew measure-hold \
  flat-ir flat-ir-lumped bumps sch_top-bumps

checks: scan-flush reset-x measure flat-ir bumps

# scan flush
scan-flush: $(foreach level,$(CHECK_LEVELS),scan-flush-$(level)) scan-flush-flat

scan-flush-%: FORCE
	@echo "scan flush $*"
	@mkdir -p $(CHECKS)/scan_flush
	@python3 scripts/scan_flush.py $(call scan_netlist,$*) --report $(call scan_report,$*) \
	  --work $(CHECKS)/scan_flush/$* --simulator '$(FOUR_STATE_SIM)' > $(CHECKS)/scan_flush/$*.log 2>&1 \
	  || { cat $(CHECKS)/scan_flush/$*.log; exit 1; }
	@tail -1 $(CHECKS)/scan_flush/$*.log

# all twelve chains through the top and the partitions' netlists together
scan-flush-flat:
	@echo "scan flush sch_top with the partitions"
	@mkdir -p $(CHECKS)/scan_flush
	@python3 scripts/scan_flush.py $(call scan_netlist,sch_top) --report $(call scan_report,sch_top) \
	  $(foreach level,$(TOP_BLOCKS),--block $(call scan_netlist,$(level)) --block-report $(level)=$(call scan_report,$(level))) \
	  --work $(CHECKS)/scan_flush/flat --simulator '$(FOUR_STATE_SIM)' > $(CHECKS)/scan_flush/flat.log 2>&1 \
	  || { cat $(CHECKS)/scan_flush/flat.log; exit 1; }
	@tail -1 $(CHECKS)/scan_flush/flat.log

# reset from unknown, on the RTL (or a copy of its folder) and on the
# netlists of the top and the partitions together
RESET_X_RTL ?= rtl

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@echo "reset from unknown, RTL in $(RESET_X_RTL)"
	@mkdir -p $(CHECKS)/reset_x
	@python3 scripts/reset_x.py --rtl $(RESET_X_RTL) --work $(CHECKS)/reset_x/rtl --simulator '$(FOUR_STATE_SIM)' \
	  > $(CHECKS)/reset_x/rtl.log 2>&1 || { cat $(CHECKS)/reset_x/rtl.log; exit 1; }
	@grep -E "^(STATUS.READY|RESET X)" $(CHECKS)/reset_x/rtl.log

# the top's unit bench (tb/unit/top) in four states from unknown, on the RTL
# or a copy of its folder. It passes on exit status 0 with the bench's BENCH
# PASS line and no MISS or BENCH FAIL line.
UNIT_TOP_RTL ?= rtl

unit-top:
	@echo "top unit bench, RTL in $(UNIT_TOP_RTL)"
	@mkdir -p $(CHECKS)/unit_top
	@sed 's#^rtl/#$(UNIT_TOP_RTL)/#' tb/unit/top/files.f > $(CHECKS)/unit_top/files.f
	@$(subst {files},$(CHECKS)/unit_top/files.f,$(subst {top},sch_top_unit_tb,$(UNIT_SIM))) \
	  > $(CHECKS)/unit_top/bench.log 2>&1; status=$$?; \
	  grep -E '^(MISS|BENCH|[0-9]+ checks)' $(CHECKS)/unit_top/bench.log; \
	  if [ $$status -ne 0 ]; then tail -5 $(CHECKS)/unit_top/bench.log; echo "FAIL the simulation ended with $$status"; exit 1; fi; \
	  if grep -qE '^(MISS|BENCH FAIL)' $(CHECKS)/unit_top/bench.log; then echo "FAIL the bench reported misses"; exit 1; fi; \
	  grep -q '^BENCH PASS' $(CHECKS)/unit_top/bench.log || { echo "FAIL the pass line is missing"; exit 1; }

reset-x-netlist:
	@echo "reset from unknown, $(call scan_netlist,sch_top) with the partitions"
	@mkdir -p $(CHECKS)/reset_x
	@python3 scripts/reset_x.py --netlist $(call scan_netlist,sch_top) $(foreach level,$(TOP_BLOCKS),--block $(call scan_netlist,$(level))) \
	  --work $(CHECKS)/reset_x/netlist --simulator '$(FOUR_STATE_SIM)' \
	  > $(CHECKS)/reset_x/netlist.log 2>&1 || { cat $(CHECKS)/reset_x/netlist.log; exit 1; }
	@grep -E "^(STATUS.READY|RESET X)" $(CHECKS)/reset_x/netlist.log

# Vt mix and the top's floorplan, from each level's DEF of SCAN_STAGE (or
# MEASURE_DEF_level)
measure_def = $(or $(MEASURE_DEF_$(1)),$(BUILD)/$(1)/$(SCAN_STAGE).def)
TOP_PIN_PLAN ?= scripts/sch_top.pin_plan
TOP_BLOCK_LEFS ?= $(foreach level,$(TOP_BLOCKS),$(BUILD)/$(level)/views/$(level).lef)

# the skew across partitions, from the balance report of the top's clock
# tree and from flat timing, whose clocks must be propagated
SKEW_REPORTS ?= $(BUILD)/sch_top/reports/11_eco_balance.rpt $(BUILD)/sch_top/reports/flat_timing.rpt

measure: measure-vt measure-top measure-skew

measure-vt:
	@python3 scripts/measure.py vt $(foreach level,$(CHECK_LEVELS),$(call measure_def,$(level)))

measure-top:
	@python3 scripts/measure.py top $(call measure_def,sch_top) $(TOP_PIN_PLAN) $(foreach lef,$(TOP_BLOCK_LEFS),--lef $(lef))

measure-skew:
	@status=0; for report in $(SKEW_REPORTS); do echo "skew from $$report"; \
	  python3 scripts/measure.py skew $$report || status=1; done; exit $$status

# hold buffers of the routed levels by cause, against the release 1.2
# target of 6,000 over the whole design; outside make checks, whose release
# run it would fail while that target stays open (the pending list)
HOLD_BUFFER_LIMIT ?= 6000
measure-hold:
	@python3 scripts/hold_classes.py --copies sch_tile_w=2 --copies sch_tile_s=2 --most $(HOLD_BUFFER_LIMIT) \
	  $(foreach level,$(CHECK_LEVELS),$(level)=$(BUILD)/$(level)/13_fill.v)

# static drop of the routed top with every partition's cells and grid in
# place (flat-ir), or with the partitions as blocks, each drawing its level's
# whole power as sign-off counts it (flat-ir-lumped); FLAT_IR_UNPOWERED names
# levels taken without power, and the run folder then names them too
FLAT_IR := $(CHECKS)/flat_ir
FLAT_IR_TOP_DEF ?= $(BUILD)/sch_top/13_fill.def
FLAT_IR_UNPOWERED ?=
FLAT_IR_VOLTS ?= 0.7
FLAT_IR_TIMEOUT ?= 3600
flat_ir_def = $(or $(FLAT_IR_DEF_$(1)),$(BUILD)/$(1)/13_fill.def)
flat_ir_power = $(or $(FLAT_IR_POWER_$(1)),$(BUILD)/signoff/$(1)/power/instances.tsv)
FLAT_IR_LEFS ?= $(foreach macro,$(TILE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(BUILD)/sch_top/views/fakeregfile_128x64.lef $(TOP_BLOCK_LEFS)

# the whole rail is held to the specification's static drop per rail, and the
# top's grid and pins to the top's share in its limits file
FLAT_IR_RAIL_PCT := 3

# $(1) run folder, $(2) merge options
define flat_ir_run
	@echo "static drop of $(FLAT_IR_TOP_DEF), $(1)"
	@rm -rf $(FLAT_IR)/$(1) && mkdir -p $(FLAT_IR)/$(1)
	@python3 scripts/flat_ir.py merge $(FLAT_IR_TOP_DEF) $(2) --config signoff/sch_top.toml \
	  --power sch_top=$(call flat_ir_power,sch_top) --limits sch_top=signoff/sch_top.limits.toml \
	  $(foreach level,$(TOP_BLOCKS),--block $(level)=$(call flat_ir_def,$(level)) \
	    --power $(level)=$(call flat_ir_power,$(level)) --limits $(level)=signoff/$(level).limits.toml) \
	  $(foreach level,$(FLAT_IR_UNPOWERED),--unpowered $(level)) \
	  --out $(FLAT_IR)/$(1) > $(FLAT_IR)/$(1)/merge.log 2>&1 || { cat $(FLAT_IR)/$(1)/merge.log; exit 1; }
	@env TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" FLAT_IR_LEFS="$(FLAT_IR_LEFS)" FLAT_IR_DIR=$(FLAT_IR)/$(1) \
	  FLAT_IR_VOLTS=$(FLAT_IR_VOLTS) timeout $(FLAT_IR_TIMEOUT) $(FLAT_IR_ANALYSIS) > $(FLAT_IR)/$(1)/analysis.log 2>&1 \
	  || { tail -20 $(FLAT_IR)/$(1)/analysis.log; echo "FAIL the analysis stopped"; exit 1; }
	@python3 scripts/flat_ir.py report $(FLAT_IR)/$(1) --log $(FLAT_IR)/$(1)/analysis.log --volts $(FLAT_IR_VOLTS) \
	  --rail-limit $(FLAT_IR_RAIL_PCT)
endef

flat_ir_folder = $(1)$(if $(strip $(FLAT_IR_UNPOWERED)),-without-$(subst $(space),-,$(strip $(FLAT_IR_UNPOWERED))))

flat-ir:
	$(call flat_ir_run,$(call flat_ir_folder,flat),)

flat-ir-lumped:
	$(call flat_ir_run,$(call flat_ir_folder,lumped),--lumped)

# the top's sign-off configuration takes its supply sources from the bump
# report of the grid stage; sch_top-bumps rewrites them there
BUMP_REPORT ?= $(BUILD)/sch_top/reports/3_pdn_bumps.toml

bumps:
	@python3 scripts/bump_sources.py --check $(BUMP_REPORT) signoff/sch_top.toml

sch_top-bumps: $(BUILD)/sch_top/3_pdn.odb
	@python3 scripts/bump_sources.py $(BUMP_REPORT) signoff/sch_top.toml

# power over the whole workload run, as release 1.1 measured it, beside the
# sign-off runs' traffic window; each level into a folder of its own. The
# top's run counts each partition with its own sign-off run, whose figure is
# that of the window.
POWER_WHOLE_LEVELS := sch_tile_w sch_tile_s sch_arb sch_top sch_arb_eco sch_top_eco
.PHONY: power-whole
power-whole: $(foreach level,$(POWER_WHOLE_LEVELS),power-whole-$(level))
power-whole-%:
	@mkdir -p $(BUILD)/signoff
	@signoff run -j $(THREADS) signoff/$*.toml --only power -D power_from=run_start_ns -D power_to=run_end_ns \
	  --out $(BUILD)/signoff/whole-$* > $(BUILD)/signoff/whole-$*.log 2>&1 || { tail -5 $(BUILD)/signoff/whole-$*.log; exit 1; }
	@grep -h "activity is counted\|^figures:" $(BUILD)/signoff/whole-$*.log | sed 's/^ */$* /'
