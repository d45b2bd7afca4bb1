# hand-off views of both tile revisions and of the partitions, one folder
# a level under build/views

HANDOFF_LEVELS := $(PARTITIONS) saca_tile saca_tile_ceded
HANDOFF_DIR = $(BUILD)/views

# the second revision has the first one's netlist, constraints and settings
DESIGN_saca_tile_ceded := saca_tile
design_of = $(or $(DESIGN_$(1)),$(1))
is_partition = $(filter $(PARTITIONS),$(1))

# the partitions' SPEF comes from their views session and the tile's from
# its final stage, each one extraction, since the platform has one RC set
handoff_spef = $(if $(call is_partition,$(1)),$(BUILD)/$(1)/views/$(1).spef,$(BUILD)/$(1)/final.spef)

$(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

handoff_env = LEVEL=$(call design_of,$(1)) TOP=$(call top_of,$(call design_of,$(1))) LEVEL_DIR=$(BUILD)/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
  SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  MACRO_LEFS="$(call sram_lefs,$(call design_of,$(1))) $(filter %.lef,$(call routed_views,$(call design_of,$(1))))" \
  MACRO_LIBS="$(call sram_libs,$(call design_of,$(1)))" PARTITIONS= PARTITION_DIR=$(BUILD) \
  ROUTED_PARTITIONS="$(if $(call is_partition,$(1)),,$(PARTITIONS))" DONT_USE="$(DONT_USE)" TOOL_HOOKS=$(TOOL_HOOKS) \
  THREADS=$(THREADS) INPUT=$(BUILD)/$(1)/final.odb SPEF=$(call handoff_spef,$(1)) VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW=$(1)

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .lef $(foreach c,$(CORNERS),_$(c).lib _$(c).spef) \
  $(foreach m,$(MODES),.$(m).sdc))

.PHONY: views $(foreach l,$(HANDOFF_LEVELS),views-$(l))
views: $(foreach l,$(HANDOFF_LEVELS),views-$(l))

# every level's layout, netlist, SPEF under each corner's name, and each
# mode's constraints written from the routed database with the tree's
# latencies, so that they stand alone
define handoff_level
views-$(1): $(call handoff_files,$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach c,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(c).spef): $(call handoff_spef,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/handoff/sdc.sum: $(BUILD)/$(1)/final.odb $(call handoff_spef,$(1)) flow/handoff.tcl $(FLOW_COMMON) \
  $$(call level_files,$(call design_of,$(1))) $$(call mode_sdcs,$(call design_of,$(1))) \
  $$(filter %.lib,$$(call routed_views,$(call design_of,$(1)))) FORCE
	@$$(call stamp)

$(foreach m,$(MODES),$(HANDOFF_DIR)/$(1)/$(1).$(m).sdc): $(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/handoff/sdc.sum
	@echo "$$* constraints of $(1)"
	@mkdir -p $(BUILD)/$(1)/logs
	@STAGE=handoff_$$* HANDOFF_MODE=$$* HANDOFF_SDC="constraints/$(call design_of,$(1)).$$*.sdc constraints/$(call design_of,$(1)).drivers.sdc" \
	  $$(call handoff_env,$(1)) $$(call run_layout,flow/handoff.tcl,$(BUILD)/$(1)/logs/handoff_$$*) \
	  || { tail -n 3 $(BUILD)/$(1)/logs/handoff_$$*.log; exit 1; }
	@test -f $$@
endef

# the partitions' abstract and timing views, which the tile reads
define handoff_partition
$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/views/done
	@test -f $$@

$(HANDOFF_DIR)/$(1)/$(1).lef $(foreach c,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(c).lib): $(HANDOFF_DIR)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# the tile revisions' timing model of each corner in a session of its own,
# from the functional constraints without the drivers, and their abstract
define handoff_tile
$(BUILD)/$(1)/handoff/models.sum: $(BUILD)/$(1)/final.odb $(call handoff_spef,$(1)) flow/handoff.tcl flow/handoff_lef.tcl \
  $(FLOW_COMMON) $$(call level_files,$(call design_of,$(1))) constraints/$(call design_of,$(1)).func.sdc \
  $$(call routed_views,$(call design_of,$(1))) FORCE
	@$$(call stamp)

$(BUILD)/$(1)/handoff/models.done: $(BUILD)/$(1)/handoff/models.sum
	@echo "timing models and abstract of $(1)"
	@mkdir -p $(BUILD)/$(1)/logs
	@for corner in $(CORNERS); do \
	  STAGE=handoff_$$$$corner CORNER=$$$$corner ABSTRACT_SDC=constraints/$(call design_of,$(1)).func.sdc \
	  $$(call handoff_env,$(1)) $$(call run_layout,flow/handoff.tcl,$(BUILD)/$(1)/logs/handoff_$$$$corner) \
	  || { tail -n 3 $(BUILD)/$(1)/logs/handoff_$$$$corner.log; exit 1; }; \
	done
	@touch $$@

$(HANDOFF_DIR)/$(1)/$(1).lef $(foreach c,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(c).lib): $(BUILD)/$(1)/handoff/models.done
	@test -f $$@
endef

$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))
$(foreach l,$(filter $(PARTITIONS),$(HANDOFF_LEVELS)),$(eval $(call handoff_partition,$(l))))
$(foreach l,$(filter-out $(PARTITIONS),$(HANDOFF_LEVELS)),$(eval $(call handoff_tile,$(l))))

# the tile's pin tables in the integration notes, from its routed DEF, with
# the run that made the DEF named as PIN_RUN
doc/tile_pins.rst: $(BUILD)/saca_tile/final.def scripts/pin_report.py
	@test -n "$(PIN_RUN)" || { echo "name the run of the routed DEF, as PIN_RUN=R15"; exit 1; }
	python3 scripts/pin_report.py $< --source "run $(PIN_RUN)" > $@.new
	@mv $@.new $@
