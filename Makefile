SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

BUILD ?= build

# speed grades: the released 900 MHz design builds under $(BUILD); GRADE=1ghz
# builds the 1 GHz grade from the same design, constraint files and
# floorplan in a folder of its own, with its sign-off configurations
# (signoff/LEVEL_1ghz.toml); the constraints read the period from the
# environment
GRADE ?=

# whole sign-off runs take one at a time, whichever grade starts them, since
# one run of the tile fills most of the memory
ifndef SIGNOFF_LOCK
SIGNOFF_LOCK := $(BUILD)/signoff.lock
endif
GRADE_PERIODS := 1ghz:1000
CLK_PERIOD_PS := $(if $(GRADE),$(or $(patsubst $(GRADE):%,%,$(filter $(GRADE):%,$(GRADE_PERIODS))),$(error unknown grade $(GRADE))),1111)
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifneq ($(GRADE),)
override BUILD := $(BUILD)/$(GRADE)
endif
export GRADE CLK_PERIOD_PS
SIGNOFF_DIR ?= /opt/signoff
DESIGNS ?= designs
THREADS ?= 4
LEVELS := saca_lane saca_recursion saca_tile
PARTITIONS := saca_lane saca_recursion
CORNERS := SS TT FF
.DEFAULT_GOAL := all

# the check rules name files under the build folder, so they come after it
include tools/tools.mk
include tools/checks.mk
include tools/readback.mk
include flow/platform.mk

comma := ,
empty :=
space := $(empty) $(empty)

# design files: top, sources, the flow's constraints, clocks and resets
design_field = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGNS)/$(1).json")); v=eval(sys.argv[1]); print(" ".join(v) if isinstance(v,list) else v)' '$(2)')
top_of = $(call design_field,$(1),d["top"])
rtl_of = $(call design_field,$(1),d["files"])
sdc_of = $(call design_field,$(1),d["flow"]["sdc"])
clocks_of = $(call design_field,$(1),[c["port"] for c in d["clocks"]])
resets_of = $(call design_field,$(1),[r["port"] + ":" + ("1" if r["active"] == "high" else "0") for r in [d["reset"]] + (d.get("more_resets") or [])])

# partitions are black boxes in the top's synthesis and hardened blocks in its layout
BLACKBOXES_saca_lane :=
BLACKBOXES_saca_recursion :=
BLACKBOXES_saca_tile := $(PARTITIONS)

VERSIONS := $(TOOL_VERSIONS)

# a stage's stamp changes only when the content of its inputs or settings does
define stamp
mkdir -p $(@D)
{ echo '$(VERSIONS) period $(CLK_PERIOD_PS) $(1)'; cat $(filter-out FORCE,$^) $(2); } | sha256sum > $@.new
if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth place abstracts $(LEVELS) clean-% equivalence-% check-floorplan-% ci tools-present FORCE
FORCE:

all: place

synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)
place: $(LEVELS)
abstracts: $(foreach l,$(PARTITIONS),$(foreach c,$(CORNERS),$(BUILD)/$(l)/abstract/$(l)_$(c).lib) $(BUILD)/$(l)/abstract/$(l).lef)
$(LEVELS): %: $(BUILD)/%/3_4_place_detail.odb
	@python3 scripts/count_cells.py $(BUILD)/$*/3_4_place_detail.def $(BUILD)/$*/reports/place_cells.txt > /dev/null

# synthesis at the slow corner
$(BUILD)/%/synth.sum: $$(call rtl_of,$$*) $$(call sdc_of,$$*) tools/synth.tcl FORCE
	@$(call stamp,$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(DONT_USE) $(SLOW_LIBS) $(call sram_libs,$*) $(BLACKBOXES_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@echo "synthesis of $*"
	@mkdir -p $(@D)/logs $(@D)/reports
	@rm -rf $(@D)/synth && mkdir -p $(@D)/synth
	@SYNTH_TOP=$(call top_of,$*) SYNTH_OUT=$(@D)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(call rtl_of,$*)" SYNTH_SDC="$(call sdc_of,$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(call sram_libs,$*)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call sram_lefs,$*)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_DONT_USE="$(DONT_USE)" SIGNOFF_SDC_DIR=$(SIGNOFF_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(call run_synthesis,$(@D)/synth)
	@python3 scripts/count_cells.py $(@D)/synth/synth_cells.txt $(@D)/reports/synth_cells.txt
	@cp $(@D)/synth/synth.v $@

# layout stages: each reads the database of the one before
FLOW_COMMON := flow/open.tcl flow/settings/common.tcl
level_files = flow/settings/$(1).tcl $(if $(GRADE),flow/settings/$(1)_$(GRADE).tcl) $(wildcard $(TOOL_HOOKS)/*.tcl)
partition_views = $(if $(filter saca_tile,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef $(foreach c,$(CORNERS),$(BUILD)/$(p)/abstract/$(p)_$(c).lib)))

layout_env = LEVEL=$* TOP=$(call top_of,$*) LEVEL_DIR=$(BUILD)/$* SDC="$(call sdc_of,$*)" \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  MACRO_LEFS="$(call sram_lefs,$*) $(filter %.lef,$(call partition_views,$*))" \
  MACRO_LIBS="$(call sram_libs,$*)" PARTITION_DIR="$(BUILD)" PARTITIONS="$(if $(filter saca_tile,$*),$(PARTITIONS))" \
  DONT_USE="$(DONT_USE)" ABSTRACT_SDC="$(filter-out %drivers.sdc,$(call sdc_of,$*))" TOOL_HOOKS=$(TOOL_HOOKS) THREADS=$(THREADS)

# stage, script, database read
define layout_stage
$(BUILD)/%/$(1).sum: $(BUILD)/%/$(3) flow/$(2) $(FLOW_COMMON) $$$$(call level_files,$$$$*) $(4) FORCE
	@$$(call stamp)

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).sum
	@echo "$(1) of $$*"
	@mkdir -p $(BUILD)/$$*/logs $(BUILD)/$$*/reports
	@STAGE=$(1) INPUT=$(BUILD)/$$*/$(3) $$(layout_env) $$(call run_layout,flow/$(2),$(BUILD)/$$*/logs/$(1))
endef

$(eval $(call layout_stage,2_1_floorplan,floorplan.tcl,synth.v,flow/floorplan/$$$$*.tcl flow/floorplan/pins/$$$$*.tcl $$$$(call partition_views,$$$$*)))
$(eval $(call layout_stage,2_2_scan_swap,scan_swap.tcl,2_1_floorplan.odb))
$(eval $(call layout_stage,2_3_pdn,pdn.tcl,2_2_scan_swap.odb,flow/settings/$$$$*_grid.tcl))
$(eval $(call layout_stage,3_1_place_first,place_first.tcl,2_3_pdn.odb))
$(eval $(call layout_stage,3_2_scan_stitch,scan_stitch.tcl,3_1_place_first.odb,rtl/common/saca_pkg.sv))
$(eval $(call layout_stage,3_3_place_global,place_global.tcl,3_2_scan_stitch.odb))
$(eval $(call layout_stage,3_4_place_detail,place_detail.tcl,3_3_place_global.odb,flow/spares.tcl scripts/spares.py flow/settings/spares.json))

# timing views of a placed partition, one session a corner
$(BUILD)/%/abstract/views.sum: $(BUILD)/%/3_4_place_detail.odb flow/abstract.tcl $(FLOW_COMMON) $$(call level_files,$$*) FORCE
	@$(call stamp)

$(BUILD)/%/abstract/done: $(BUILD)/%/abstract/views.sum
	@for corner in $(CORNERS); do \
	  STAGE=abstract_$$corner CORNER=$$corner INPUT=$(BUILD)/$*/3_4_place_detail.odb $(layout_env) \
	  $(call run_layout,flow/abstract.tcl,$(BUILD)/$*/logs/abstract_$$corner); \
	done
	touch $@

define partition_views_rule
$(BUILD)/$(1)/abstract/$(1).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/abstract/$(1)_$(c).lib): $(BUILD)/$(1)/abstract/done
	@test -f $$@
endef
$(foreach p,$(PARTITIONS),$(eval $(call partition_views_rule,$(p))))

# the placed netlist, scan stitched and repaired, against the RTL
equivalence-%: $(BUILD)/%/3_4_place_detail.odb
	@echo "equivalence of $*"
	$(call run_equivalence,$(BUILD)/$*/equivalence,$(call top_of,$*),$(BUILD)/$*/3_4_place_detail.v,$(call sram_libs,$*),$(BLACKBOXES_$*),$(call rtl_of,$*),$(call clocks_of,$*),$(BUILD)/$*/synth/stages,$(call resets_of,$*))

# the placed design and the flow's settings against the floorplan and scan targets
check-floorplan-%: $(BUILD)/%/3_4_place_detail.odb
	@echo "floorplan check of $*"
	@LEVEL=$* DEF=$(BUILD)/$*/3_4_place_detail.def SDC="$(call sdc_of,$*)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(call sram_lefs,$*) $(filter %.lef,$(call partition_views,$*))" SLOW_LIBS="$(SLOW_LIBS)" \
	MACRO_LIBS="$(call sram_libs,$*) $(filter %_SS.lib,$(call partition_views,$*))" \
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/reports/check_floorplan.txt | grep -E "^(pass|FAIL|FLOORPLAN)"

# continuous integration in three groups side by side: the tile's function
# checks, the partitions' function checks, and the layout steps; the
# threads of each group add up to the machine's 15 cores
CI_GROUPS := function-saca_tile \
  function-saca_lane,function-saca_recursion,floorplan-1ghz-saca_lane,floorplan-1ghz-saca_recursion,floorplan-1ghz-saca_tile \
  grades,flow-saca_lane,equivalence-saca_lane,early-saca_lane,early-saca_recursion,early-saca_tile,floorplan-saca_lane,floorplan-saca_recursion,floorplan-saca_tile
CI_FUNCTION_THREADS_saca_tile := 8
CI_FUNCTION_THREADS_saca_lane := 4
CI_FUNCTION_THREADS_saca_recursion := 4
CI_LAYOUT_THREADS := 3

ci: tools-present
	@scripts/ci.sh $(BUILD)/ci $(CI_GROUPS)

# bench, coverage and mutants in one run, so the bench is built once
ci-function-%:
	signoff run signoff/$*$(GRADE_SUFFIX).toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS_$*) --out $(BUILD)/ci/$*-function

ci-flow-%:
	$(MAKE) $* THREADS=$(CI_LAYOUT_THREADS)

ci-equivalence-%:
	$(MAKE) equivalence-$* THREADS=$(CI_LAYOUT_THREADS)

# placing the recursion partition and the top takes a minute more, so every
# level's early run reads its placed DEF
ci-early-%:
	$(MAKE) $* THREADS=$(CI_LAYOUT_THREADS)
	signoff run signoff/$*$(GRADE_SUFFIX).toml --early $(BUILD)/$*/3_4_place_detail.def -j $(CI_LAYOUT_THREADS) --out $(BUILD)/ci/$*-early

ci-floorplan-%:
	$(MAKE) check-floorplan-$* THREADS=$(CI_LAYOUT_THREADS)

# the 1 GHz grade's start utilization and floorplan, after the partitions'
# function checks, on their threads
ci-floorplan-1ghz-%:
	$(MAKE) GRADE=1ghz check-floorplan-$* THREADS=$(CI_FUNCTION_THREADS_saca_lane)

# the grade's design descriptions and configurations follow the released ones
ci-grades:
	python3 scripts/grade_files.py --check

clean-%:
	rm -rf $(BUILD)/$*

include flow/backend.mk
include flow/views.mk
include eco/eco.mk
