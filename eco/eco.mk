# second revision: the north strip ceded, as an ECO on the base tile's
# routed database

CEDED := saca_tile_ceded
CEDED_DIR := $(BUILD)/$(CEDED)

.PHONY: route-$(CEDED) signoff-$(CEDED) compare-pins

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
	flock $(SIGNOFF_LOCK) signoff run signoff/$(CEDED)$(GRADE_SUFFIX).toml --out $(SIGNOFF_RUNS)/$(CEDED) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/$(CEDED).log
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$(CEDED).log || { echo "$(CEDED) is not signed off"; exit 1; }

# pins of both revisions side by side
compare-pins: $(BUILD)/saca_tile/final.def $(CEDED_DIR)/final.def
	@mkdir -p $(CEDED_DIR)/reports
	python3 scripts/compare_pins.py $^ | tee $(CEDED_DIR)/reports/pins.txt

# the second revision's picture, drawn as the base's
pictures: doc/images/$(CEDED).png

doc/images/$(CEDED).png: $(CEDED_DIR)/final.def flow/picture.tcl
	@mkdir -p $(CEDED_DIR)/pictures $(CEDED_DIR)/logs $(@D)
	@DEF=$< WIDTH=$(IMAGE_WIDTH) IMAGE=$(CEDED_DIR)/pictures/$(CEDED).png TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(filter %.lef,$(call routed_views,saca_tile))" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(CEDED_DIR)/logs/picture.log 2>&1
	@convert $(CEDED_DIR)/pictures/$(CEDED).png -colors 32 $@
