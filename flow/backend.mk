# stages after placement

MODES := func shift
SIGNOFF_RUNS ?= /var/cache/saca/backend
KLAYOUT ?= klayout

BACKEND_COMMON := flow/scenes.tcl flow/settings/backend.tcl
mode_sdcs = $(foreach m,$(MODES),constraints/$(1).$(m).sdc) constraints/$(1).drivers.sdc

# the top reads its partitions' views of the routed layouts from the tree on
routed_views = $(if $(filter saca_tile,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(foreach c,$(CORNERS),$(BUILD)/$(p)/views/$(p)_$(c).lib)))
partition_gds = $(if $(filter saca_tile,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds))

backend_env = $(layout_env) \
  SDC_FUNC="constraints/$*.func.sdc constraints/$*.drivers.sdc" \
  SDC_SHIFT="constraints/$*.shift.sdc constraints/$*.drivers.sdc" \
  MACRO_LEFS="$(call sram_lefs,$*) $(filter %.lef,$(call routed_views,$*))"

# stage, script, database read, more inputs
define backend_stage
$(BUILD)/%/$(1).sum: $(BUILD)/%/$(3) flow/$(2) $(FLOW_COMMON) $(BACKEND_COMMON) $$$$(call level_files,$$$$*) $$$$(call mode_sdcs,$$$$*) $(4) FORCE
	@$$(call stamp)

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).sum
	@echo "$(1) of $$*"
	@mkdir -p $(BUILD)/$$*/logs $(BUILD)/$$*/reports
	@STAGE=$(1) INPUT=$(BUILD)/$$*/$(3) $$(backend_env) $$(call run_layout,flow/$(2),$(BUILD)/$$*/logs/$(1))
endef

$(eval $(call backend_stage,4_1_cts,cts.tcl,3_4_place_detail.odb,$$$$(call routed_views,$$$$*)))
