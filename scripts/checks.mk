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

.PHONY: checks scan-flush scan-flush-flat reset-x reset-x-rtl reset-x-netlist measure measure-vt measure-top measure-skew

checks: scan-flush reset-x measure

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
SKEW_REPORTS ?= $(BUILD)/sch_top/reports/8_cts_balance.rpt $(BUILD)/sch_top/reports/flat_timing.rpt

measure: measure-vt measure-top measure-skew

measure-vt:
	@python3 scripts/measure.py vt $(foreach level,$(CHECK_LEVELS),$(call measure_def,$(level)))

measure-top:
	@python3 scripts/measure.py top $(call measure_def,sch_top) $(TOP_PIN_PLAN) $(foreach lef,$(TOP_BLOCK_LEFS),--lef $(lef))

measure-skew:
	@status=0; for report in $(SKEW_REPORTS); do echo "skew from $$report"; \
	  python3 scripts/measure.py skew $$report || status=1; done; exit $$status
