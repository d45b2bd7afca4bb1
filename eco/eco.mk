# second revision: the north strip ceded, as an ECO on the base tile's
# routed database

CEDED := saca_tile_ceded
CEDED_DIR := $(BUILD)/$(CEDED)

.PHONY: route-$(CEDED) signoff-$(CEDED) compare-pins

# where the tile's settings give a drive target, the base's drivers are
# sized for the second revision's wires: the ECO's placement is estimated on
# the routed base, and the base's routed ECO reads the sizes
CEDE_DRIVE := $(shell grep -l '^ *set cede_drive_target [1-9]' flow/settings/backend.tcl $(if $(GRADE),flow/settings/saca_tile_$(GRADE).tcl))
ifneq ($(CEDE_DRIVE),)
$(BUILD)/%/cede_estimate/estimate.sum: $(BUILD)/%/5_2_route_detail.odb eco/cede_north_strip.tcl eco/place_displaced.tcl \
  eco/estimate_drive.tcl $(FLOW_COMMON) $(BACKEND_COMMON) $$(call level_files,$$*) flow/settings/$$*_grid.tcl \
  $$(call mode_sdcs,$$*) $$(call routed_views,$$*) FORCE
	@$(call stamp)

$(BUILD)/%/cede_estimate/drive.tsv: $(BUILD)/%/cede_estimate/estimate.sum
	@echo "drive estimate of $*_ceded"
	@mkdir -p $(@D)/logs $(@D)/reports
	@STAGE=cede_estimate INPUT=$(BUILD)/$*/5_2_route_detail.odb CEDE_ESTIMATE=$@ $(backend_env) LEVEL_DIR=$(@D) \
	  $(call run_layout,eco/cede_north_strip.tcl,$(@D)/logs/estimate)
	@test -f $@

$(BUILD)/saca_tile/5_3_eco.sum: $(BUILD)/saca_tile/cede_estimate/drive.tsv
endif

# the moved nets' slew on the ECO's global routes, read in a session of its
# own, where the grade's settings ask for it
CEDE_REPORT := $(if $(GRADE),$(shell grep -l '^set cede_global_route_report 1' flow/settings/saca_tile_$(GRADE).tcl))
ifneq ($(CEDE_REPORT),)
$(BUILD)/%_ceded/reports/cede_global_route_slew.tsv: $(BUILD)/%_ceded/final.odb eco/global_route_slew.tcl
	@STAGE=cede_global_route INPUT=$(BUILD)/$*_ceded/cede_global_route.odb $(backend_env) LEVEL_DIR=$(BUILD)/$*_ceded \
	  $(call run_layout,eco/global_route_slew.tcl,$(BUILD)/$*_ceded/logs/global_route_slew)
	@grep "^global route:" $(BUILD)/$*_ceded/logs/global_route_slew.log

route-saca_tile_ceded: $(BUILD)/saca_tile_ceded/reports/cede_global_route_slew.tsv
endif

# the base's stage environment, writing into the second revision's folder
$(CEDED_DIR)/final.sum: $(BUILD)/%_ceded/final.sum: $(BUILD)/%/final.odb eco/cede_north_strip.tcl eco/place_displaced.tcl $(FLOW_COMMON) \
  $(BACKEND_COMMON) $$(call level_files,$$*) flow/settings/$$*_grid.tcl $$(call mode_sdcs,$$*) $$(call routed_views,$$*) FORCE
	@$(call stamp)

$(CEDED_DIR)/final.odb: $(BUILD)/%_ceded/final.odb: $(BUILD)/%_ceded/final.sum
	@echo "north strip ceded from $*"
	@mkdir -p $(@D)/logs $(@D)/reports
	@STAGE=cede INPUT=$(BUILD)/$*/final.odb $(backend_env) LEVEL_DIR=$(@D) \
	  $(call run_layout,eco/cede_north_strip.tcl,$(@D)/logs/cede)

$(CEDED_DIR)/final.def $(CEDED_DIR)/final.v $(CEDED_DIR)/final.spef: $(CEDED_DIR)/final.odb
	@test -f $@

# the GDS as the base's: the final DEF with the cells' and partitions' layouts
$(CEDED_DIR)/final.gds: $(BUILD)/%_ceded/final.gds: $(BUILD)/%_ceded/final.def flow/gds.py $$(call partition_gds,$$*)
	@echo "gds of $*_ceded"
	@$(KLAYOUT) -zz -r flow/gds.py -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call sram_lefs,$*) $(filter %.lef,$(call routed_views,$*))" \
	  -rd def_file=$< -rd design=$(call top_of,$*) -rd gds_files="$(GDS_LIBRARIES) $(call partition_gds,$*)" \
	  -rd allow_empty='fakeram.*|fakeregfile.*' -rd out=$(@D)/final.new.gds > $(@D)/logs/gds.log 2>&1 \
	  || { tail -n 5 $(@D)/logs/gds.log; exit 1; }
	@mv $(@D)/final.new.gds $@

# the second revision keeps the base's synthesized netlist
$(CEDED_DIR)/synth.v: $(BUILD)/saca_tile/synth.v
	@mkdir -p $(@D)
	cp $< $@

route-$(CEDED): $(CEDED_DIR)/final.gds $(CEDED_DIR)/synth.v

# sign-off as the base's, in a run folder of its own
signoff-$(CEDED): route-$(CEDED)
	@mkdir -p $(BUILD)/signoff
	@ln -sfn $(abspath $(SIGNOFF_RUNS))/$(CEDED) $(BUILD)/signoff/$(CEDED)
	flock $(SIGNOFF_LOCK) signoff run signoff/$(CEDED)$(GRADE_SUFFIX).toml --out $(SIGNOFF_RUNS)/$(CEDED) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/$(CEDED).log
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$(CEDED).log || { echo "$(CEDED) is not signed off"; exit 1; }

# pins of both revisions side by side
compare-pins: $(BUILD)/saca_tile/final.def $(CEDED_DIR)/final.def
	@mkdir -p $(CEDED_DIR)/reports
	python3 scripts/compare_pins.py $^ | tee $(CEDED_DIR)/reports/pins.txt

# the second revision's picture, drawn as the base's; a grade draws its own
# under its own name (flow/backend.mk)
ifeq ($(GRADE),)
pictures: doc/images/$(CEDED).png

doc/images/$(CEDED).png: $(CEDED_DIR)/final.def flow/picture.tcl
	@mkdir -p $(CEDED_DIR)/pictures $(CEDED_DIR)/logs $(@D)
	@DEF=$< WIDTH=$(IMAGE_WIDTH) IMAGE=$(CEDED_DIR)/pictures/$(CEDED).png TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(filter %.lef,$(call routed_views,saca_tile))" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(CEDED_DIR)/logs/picture.log 2>&1
	@convert $(CEDED_DIR)/pictures/$(CEDED).png -colors 32 $@
endif
