# stages after placement: the clock tree, global and detailed routing, the
# routed ECO, fill, the final files, the GDS and the partitions' routed views

MODES := func shift
SIGNOFF_RUNS ?= $(BUILD)/signoff-runs

# sign-off's jobs change only how long it takes, so they may differ from the
# layout's pinned thread count
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?= --record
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
$(eval $(call backend_stage,5_1_route_global,route_global.tcl,4_1_cts.odb))
$(eval $(call backend_stage,5_2_route_detail,route_detail.tcl,5_1_route_global.odb))
$(eval $(call backend_stage,5_3_eco,eco.tcl,5_2_route_detail.odb))
$(eval $(call backend_stage,6_1_finish,finish.tcl,5_3_eco.odb))

.PHONY: route $(foreach l,$(LEVELS),route-$(l) signoff-$(l) signoff-quick-$(l))

route: $(foreach l,$(LEVELS),route-$(l))
$(foreach l,$(LEVELS),route-$(l)): route-%: $(BUILD)/%/final.gds $$(if $$(filter $$*,$(PARTITIONS)),$(BUILD)/%/views/done)

$(BUILD)/%/final.def $(BUILD)/%/final.odb $(BUILD)/%/final.v: $(BUILD)/%/6_1_finish.odb
	@test -f $@

# the GDS: the final DEF with the cells' layouts, and at the top the
# partitions' own GDS, merged by KLayout; memories have no layout
GDS_LIBRARIES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/gds.py $$(call partition_gds,$$*)
	@echo "gds of $*"
	@$(KLAYOUT) -zz -r flow/gds.py -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(call sram_lefs,$*) $(filter %.lef,$(call routed_views,$*))" \
	  -rd def_file=$< -rd design=$(call top_of,$*) -rd gds_files="$(GDS_LIBRARIES) $(call partition_gds,$*)" \
	  -rd allow_empty='fakeram.*|fakeregfile.*' -rd out=$(BUILD)/$*/final.new.gds > $(BUILD)/$*/logs/gds.log 2>&1 \
	  || { tail -n 5 $(BUILD)/$*/logs/gds.log; exit 1; }
	@mv $(BUILD)/$*/final.new.gds $@

# a partition's timing views from its routed layout, one session a corner
$(BUILD)/%/views/views.sum: $(BUILD)/%/final.odb flow/views.tcl $(FLOW_COMMON) $$(call level_files,$$*) FORCE
	@$(call stamp)

$(BUILD)/%/views/done: $(BUILD)/%/views/views.sum
	@echo "views of $*"
	@for corner in $(CORNERS); do \
	  STAGE=views_$$corner CORNER=$$corner INPUT=$(BUILD)/$*/final.odb $(layout_env) \
	  $(call run_layout,flow/views.tcl,$(BUILD)/$*/logs/views_$$corner); \
	done
	@touch $@

define routed_views_rule
$(BUILD)/$(1)/views/$(1).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib): $(BUILD)/$(1)/views/done
	@test -f $$@
endef
$(foreach p,$(PARTITIONS),$(eval $(call routed_views_rule,$(p))))

# sign-off of a routed level; the top's levels check finds the partitions'
# runs under build/signoff, which points at their run folders
$(foreach l,$(LEVELS),signoff-$(l)): signoff-%: route-%
	@mkdir -p $(BUILD)/signoff
	@ln -sfn $(abspath $(SIGNOFF_RUNS))/$* $(BUILD)/signoff/$*
	flock $(SIGNOFF_LOCK) signoff run signoff/$*$(GRADE_SUFFIX).toml --out $(SIGNOFF_RUNS)/$* -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff/$*.log
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$*.log || { echo "$* is not signed off"; exit 1; }

$(foreach l,$(LEVELS),signoff-quick-$(l)): signoff-quick-%: route-%
	signoff run signoff/$*$(GRADE_SUFFIX).toml --only slack,electrical --out $(SIGNOFF_RUNS)/$*-quick -j $(SIGNOFF_JOBS)

# pictures of the routed levels, drawn by OpenROAD from the final DEF and
# cut to 32 colours
IMAGE_WIDTH ?= 800
.PHONY: pictures
ifeq ($(GRADE),)
pictures: $(foreach l,$(LEVELS),doc/images/$(l).png) doc/images/saca_tile_spares.png \
  $(foreach p,$(PARTITIONS),doc/images/$(p)_gates.png)

# the base tile with its spare clusters marked, drawn from the final DEF
doc/images/saca_tile_spares.png: $(BUILD)/saca_tile/final.def scripts/spares.py $$(call routed_views,saca_tile)
	@mkdir -p $(BUILD)/saca_tile/pictures $(@D)
	@python3 scripts/spares.py picture --def $< --level saca_tile --width $(IMAGE_WIDTH) \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach lef,$(filter %.lef,$(call routed_views,saca_tile)),--macro-lef $(lef)) \
	  --out $(BUILD)/saca_tile/pictures/spares.mvg
	@convert mvg:$(BUILD)/saca_tile/pictures/spares.mvg -colors 32 $@

# each partition with its clock gates and gated flip-flops marked
$(foreach p,$(PARTITIONS),doc/images/$(p)_gates.png): doc/images/%_gates.png: $(BUILD)/%/final.def scripts/power/gates_picture.py scripts/spares.py
	@mkdir -p $(BUILD)/$*/pictures $(@D)
	@python3 scripts/power/gates_picture.py --def $< --level $* --width $(IMAGE_WIDTH) \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach lef,$(call sram_lefs,$*),--macro-lef $(lef)) \
	  --out $(BUILD)/$*/pictures/gates.mvg
	@convert mvg:$(BUILD)/$*/pictures/gates.mvg -colors 32 $@

doc/images/%.png: $(BUILD)/%/final.def flow/picture.tcl
	@mkdir -p $(BUILD)/$*/pictures $(@D)
	@DEF=$< WIDTH=$(IMAGE_WIDTH) IMAGE=$(BUILD)/$*/pictures/$*.png TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(call sram_lefs,$*) $(filter %.lef,$(call routed_views,$*))" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	@convert $(BUILD)/$*/pictures/$*.png -colors 32 $@
else
# a grade draws both revisions of the tile, under names that end in its
# own, with the grade's partition views
GRADE_PICTURES := $(foreach l,saca_tile saca_tile_ceded,doc/images/$(l)$(GRADE_SUFFIX).png)
pictures: $(GRADE_PICTURES)

$(GRADE_PICTURES): doc/images/%$(GRADE_SUFFIX).png: $(BUILD)/%/final.def flow/picture.tcl
	@mkdir -p $(BUILD)/$*/pictures $(BUILD)/$*/logs $(@D)
	@DEF=$< WIDTH=$(IMAGE_WIDTH) IMAGE=$(BUILD)/$*/pictures/$*.png TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(filter %.lef,$(call routed_views,saca_tile))" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	@convert $(BUILD)/$*/pictures/$*.png -colors 32 $@
endif

# spare cells of each routed level and of the second revision against the
# rules of flow/settings/spares.json; each report is kept beside the level
SPARE_LEVELS := $(LEVELS) saca_tile_ceded
spare_synth = $(BUILD)/$(patsubst %_ceded,%,$(1))/synth.v
.PHONY: check-spares $(foreach l,$(SPARE_LEVELS),check-spares-$(l))
check-spares:
	@failed=0; for level in $(SPARE_LEVELS); do \
	  $(MAKE) --no-print-directory check-spares-$$level || failed=1; \
	done; test $$failed -eq 0

$(foreach l,$(SPARE_LEVELS),check-spares-$(l)): check-spares-%: $(BUILD)/%/final.def
	@mkdir -p $(BUILD)/$*/reports
	@python3 scripts/spares.py report --def $< --level $* --synth $(call spare_synth,$*) \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) > $(BUILD)/$*/reports/spares.txt 2>&1 || status=$$?; \
	grep -v "^    spare_" $(BUILD)/$*/reports/spares.txt; \
	grep -q "^SPARES PASS" $(BUILD)/$*/reports/spares.txt && [ -z "$$status" ]

# the whole sign-off from a clean checkout: every level and the second
# revision routed to GDS, each level's sign-off run one at a time, the
# hand-off views, the pin comparison, the spare reports and the project's own checks on the
# routed layouts; every part runs, and the target fails at the end if one
# part failed
SIGNOFF_PARTS := signoff-saca_lane signoff-saca_recursion signoff-saca_tile signoff-saca_tile_ceded \
  views check-views compare-pins check-spares check-own

.PHONY: signoff
signoff:
	@failed=""; for part in $(SIGNOFF_PARTS); do \
	  echo "== $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# the 1 GHz grade: the same parts as above, built and signed off under
# $(BUILD)/1ghz with the grade's configurations (signoff/LEVEL_1ghz.toml)
.PHONY: signoff-1ghz
signoff-1ghz:
	@$(MAKE) --no-print-directory GRADE=1ghz signoff
