# hand-off to chip integration, one revision at a time (REVISION=base or eco)

include tools/handoff.mk

REVISION ?= base
HANDOFF_LEVELS := sch_tile_w sch_tile_s sch_arb sch_top
HANDOFF_PARTITIONS := sch_tile_w sch_tile_s sch_arb
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# build of each level in each revision, as LEVEL=FOLDER under the build
# folder; revision B rebuilds the arbiter, and of the top only its stream,
# whose routed database it takes from the base
HANDOFF_BUILDS_base := sch_tile_w=sch_tile_w sch_tile_s=sch_tile_s sch_arb=sch_arb sch_top=sch_top
HANDOFF_BUILDS_eco := sch_tile_w=sch_tile_w sch_tile_s=sch_tile_s sch_arb=sch_arb_eco sch_top=sch_top_eco
HANDOFF_TOP_DATABASE_base := sch_top
HANDOFF_TOP_DATABASE_eco := sch_top

ifeq ($(HANDOFF_BUILDS_$(REVISION)),)
$(error REVISION=$(REVISION) is no revision: give base or eco)
endif

HANDOFF := $(BUILD)/handoff/$(REVISION)
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)

# what the flow leaves in a level's folder: the routed database as DEF, its
# netlist and stream, and for a partition its abstract and timing views,
# named after the folder
handoff_build = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_BUILDS_$(REVISION))))
handoff_folder = $(BUILD)/$(call handoff_build,$(1))
handoff_database_folder = $(if $(filter sch_top,$(1)),$(BUILD)/$(HANDOFF_TOP_DATABASE_$(REVISION)),$(call handoff_folder,$(1)))
handoff_stage = 13_fill
handoff_source_gds = $(call handoff_folder,$(1))/$(if $(filter sch_top,$(1)),sch_top.gds,14_final.gds)
handoff_source_def = $(call handoff_database_folder,$(1))/$(call handoff_stage,$(1)).def
handoff_source_netlist = $(call handoff_database_folder,$(1))/$(call handoff_stage,$(1)).v
handoff_source_lef = $(call handoff_folder,$(1))/views/$(call handoff_build,$(1)).lef
handoff_source_lib = $(call handoff_folder,$(1))/views/$(call handoff_build,$(1))_$(2).lib
handoff_source_sdc = constraints/$(if $(filter sch_tile_%,$(1)),sch_tile,$(1))_$(2).sdc

# The base revision's files are made by the flow's own rules, so they are
# prerequisites there. Revision B's are only read, as its own rules left
# them: without those rules its folders would match the partitions' pattern
# rules, which rebuild with the base's settings.
handoff_made = $(if $(filter base,$(REVISION)),$(1))
handoff_database = $(call handoff_made,$(if $(filter sch_top,$(1)),$(TOP_BUILD)/13_fill.odb,$(BUILD)/$(1)/13_fill.odb))

HANDOFF_TOP := $(call handoff_database_folder,sch_top)
HANDOFF_TOP_LEFS := $(HANDOFF_TOP)/views/fakeregfile_128x64.lef $(foreach p,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(p)/$(p).lef)

HANDOFF_FILES := $(foreach l,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(l)/$(l),.gds .def .v .lef _pin_order.txt \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) $(foreach m,$(HANDOFF_MODES),_$(m).sdc)))

.PHONY: handoff pin-order pin-order-check

# every file present and not empty, then its hash
handoff: $(HANDOFF_FILES)
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) \
	  | awk -v commit=$(HANDOFF_COMMIT) '{ print $$1 "  " commit "  " $$2 }' > manifest.txt
	@echo "handoff $(REVISION): $$(wc -l < $(HANDOFF)/manifest.txt) files in $(HANDOFF), commit $(HANDOFF_COMMIT)"

# a copy that keeps the source's time, made only when the content differs, so
# that the parasitics and views made from it are not made again
define handoff_copy
	@mkdir -p $(dir $@)
	@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
	@cmp -s $(1) $@ || cp -p $(1) $@
endef

define handoff_level_rules
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_made,$(if $(filter sch_top,$(1)),$(TOP_GDS),$(BUILD)/$(1)/14_final.gds)) FORCE
	$$(call handoff_copy,$(call handoff_source_gds,$(1)))

$(HANDOFF)/$(1)/$(1).def: $(call handoff_database,$(1)) FORCE
	$$(call handoff_copy,$(call handoff_source_def,$(1)))

$(HANDOFF)/$(1)/$(1).v: $(call handoff_database,$(1)) FORCE
	$$(call handoff_copy,$(call handoff_source_netlist,$(1)))

$(foreach m,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(1)_$(m).sdc: $(call handoff_source_sdc,$(1),$(m)) FORCE
	$$(call handoff_copy,$(call handoff_source_sdc,$(1),$(m)))
)

# the committed pin order, once it equals a fresh generation from the DEF
$(HANDOFF)/$(1)/$(1)_pin_order.txt: flow/$(1)/pin_order.txt $(HANDOFF_LOGS)/$(1)_pin_order.txt
	@diff -q $$^ > /dev/null || { echo "handoff: flow/$(1)/pin_order.txt differs from the layout; make pin-order"; exit 1; }
	cp $$< $$@

$(HANDOFF_LOGS)/$(1)_pin_order.txt: $(HANDOFF)/$(1)/$(1).def scripts/pin_order.py
	@mkdir -p $$(dir $$@)
	python3 scripts/pin_order.py $$< --level $(1) > $$@

# parasitics of the routed DEF at each corner, a session each
$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(c).spef: $(HANDOFF)/$(1)/$(1).def flow/spef.tcl $(if $(filter sch_top,$(1)),$(HANDOFF_TOP_LEFS))
	@echo "parasitics $(1) $(c)"
	@mkdir -p $(HANDOFF_LOGS)
	@env TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  ADDITIONAL_LEFS="$(if $(filter sch_top,$(1)),$(HANDOFF_TOP_LEFS),$(MACRO_LEFS_$(1)))" \
	  SPEF_DEF=$$< SPEF_CORNER=$(c) SPEF_FILE=$$@ \
	  $(HANDOFF_EXTRACTION) > $(HANDOFF_LOGS)/$(1)_$(c)_spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(c)_spef.log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "handoff: no parasitics in $$@"; exit 1; }
)
endef

# a partition's abstract and timing views, as its flow wrote them
define handoff_partition_rules
$(HANDOFF)/$(1)/$(1).lef: $(call handoff_made,$(call handoff_source_lef,$(1))) FORCE
	$$(call handoff_copy,$(call handoff_source_lef,$(1)))

$(foreach c,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(c).lib: $(call handoff_made,$(call handoff_source_lib,$(1),$(c))) FORCE
	$$(call handoff_copy,$(call handoff_source_lib,$(1),$(c)))
)
endef

$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(l))))
$(foreach l,$(HANDOFF_PARTITIONS),$(eval $(call handoff_partition_rules,$(l))))

# The top as one block: the abstract and a timing view at each corner, made
# as the partitions' are, from the revision's routed top with the hand-off's
# views of its partitions.
HANDOFF_TOP_SDC := $(HANDOFF_LOGS)/sch_top_view.sdc

$(HANDOFF_TOP_SDC): $(SDC_FUNC_sch_top)
	@mkdir -p $(dir $@)
	grep -v "set_driving_cell" $< > $@

define handoff_top_view
	@echo "view sch_top $(1)"
	@mkdir -p $(HANDOFF_LOGS)
	@env DESIGN_NAME=sch_top PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow RESULTS_DIR=$(HANDOFF_TOP) \
	  TECH_LEF=$(TECH_LEF) SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(HANDOFF_TOP_LEFS)" \
	  LIB_FILES="$(VIEW_LIBS_$(1))" \
	  ADDITIONAL_LIBS="$(LIB_DIR)/fakeregfile_128x64.lib $(foreach p,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(p)/$(p)_$(1).lib)" \
	  VIEW_CORNER=$(1) VIEW_SDC=$(HANDOFF_TOP_SDC) \
	  VIEW_LIB=$(HANDOFF)/sch_top/sch_top_$(1).lib $(if $(2),VIEW_LEF=$(2)) \
	  $(HANDOFF_TOP_VIEWS) > $(HANDOFF_LOGS)/sch_top_$(1)_view.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sch_top_$(1)_view.log; exit 1; }
endef

handoff_top_inputs = $(HANDOFF)/sch_top/sch_top.def $(HANDOFF_TOP_SDC) $(HANDOFF_TOP_LEFS) flow/sch_top/views.tcl \
  $(foreach p,$(HANDOFF_PARTITIONS),$(HANDOFF)/$(p)/$(p)_$(1).lib)

$(HANDOFF)/sch_top/sch_top.lef $(HANDOFF)/sch_top/sch_top_ss.lib &: $(call handoff_top_inputs,ss)
	$(call handoff_top_view,ss,$(HANDOFF)/sch_top/sch_top.lef)

$(HANDOFF)/sch_top/sch_top_tt.lib: $(call handoff_top_inputs,tt)
	$(call handoff_top_view,tt,)

$(HANDOFF)/sch_top/sch_top_ff.lib: $(call handoff_top_inputs,ff)
	$(call handoff_top_view,ff,)

# the committed pin order files: written from the revision's DEFs, and
# compared with a fresh generation
pin-order: $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(l)_pin_order.txt)
	@for level in $(HANDOFF_LEVELS); do cp $(HANDOFF_LOGS)/$${level}_pin_order.txt flow/$$level/pin_order.txt; done

pin-order-check: $(foreach l,$(HANDOFF_LEVELS),$(HANDOFF_LOGS)/$(l)_pin_order.txt)
	@for level in $(HANDOFF_LEVELS); do \
	  diff -q flow/$$level/pin_order.txt $(HANDOFF_LOGS)/$${level}_pin_order.txt > /dev/null \
	    || { echo "pin order of $$level differs from flow/$$level/pin_order.txt"; exit 1; }; done
	@echo "pin order: $(HANDOFF_LEVELS) as committed"
