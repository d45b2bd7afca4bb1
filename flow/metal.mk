# release 1.4: a metal-only change of release 1.3. The partitions and the
# tile's base layers are release 1.3's, rebuilt from its commit in a tree of
# their own and checked against the SHA-256 in its run record; the tile is
# patched on its spares and routed again in metal only

START_COMMIT := ed91624b2d85599c64637c999adf2a8d69c2d247
START_RECORD := runs/R26.rst
START_THREADS := $(if $(GRADE),4,8)
START_DIR := $(BUILD)/start
START_TREE := $(START_DIR)/tree
START_BUILD := $(START_TREE)/build$(if $(GRADE),/$(GRADE))
START_LEVELS := $(PARTITIONS) saca_tile
START_FILES := final.v final.def final.gds final.odb final.spef

.PHONY: start
start: $(START_DIR)/done

# the rebuild runs without this make's variables, which make passes on in
# the environment too, at the thread count that the record's run used,
# since the router's results depend on it
$(START_DIR)/done: $(START_RECORD) scripts/start_sums.py
	@mkdir -p $(START_DIR)
	@echo "start: release 1.3, commit $(START_COMMIT), $(START_THREADS) threads"
	@git cat-file -e $(START_COMMIT)^{commit} 2> /dev/null \
	  || { echo "START FAIL: commit $(START_COMMIT) of release 1.3 is not in this repository's history"; exit 1; }
	@python3 scripts/start_sums.py --record $(START_RECORD) --grade "$(GRADE)" > $(START_DIR)/release.sha256 \
	  || { echo "START FAIL: no checksums of release 1.3 in $(START_RECORD)"; exit 1; }
	@rm -rf $(START_TREE) && mkdir -p $(START_TREE)
	@git archive $(START_COMMIT) | tar -x -C $(START_TREE)
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u GRADE -u CLK_PERIOD_PS -u BUILD make -C $(START_TREE) --no-print-directory \
	  BUILD=build $(if $(GRADE),GRADE=$(GRADE)) THREADS=$(START_THREADS) $(foreach l,$(START_LEVELS),route-$(l)) > $(START_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(START_DIR)/build.log; echo "START FAIL: release 1.3 did not build"; exit 1; }
	@cd $(START_TREE) && sha256sum --check --strict ../release.sha256 > ../check.txt 2>&1 \
	  || { cat ../check.txt; echo "START FAIL: the rebuilt release 1.3 differs from $(START_RECORD)"; exit 1; }
	@sed 's/^/start: /' $(START_DIR)/check.txt
	@$(foreach p,$(PARTITIONS),rm -rf $(BUILD)/$(p) && cp -a $(START_BUILD)/$(p) $(BUILD)/$(p);)
	@mkdir -p $(START_DIR)/saca_tile
	@$(foreach f,$(START_FILES),cp $(START_BUILD)/saca_tile/$(f) $(START_DIR)/saca_tile/$(f);)
	@touch $@

# the partitions are release 1.3's files and views, never built here
$(foreach p,$(PARTITIONS),$(foreach f,$(START_FILES) views/done,$(BUILD)/$(p)/$(f))): $(START_DIR)/done
	@test -f $@

# the patch: the gates mapped onto named spares of the start, then placed
# into its database with only the touched nets routed again
PATCH_DIR := $(BUILD)/saca_tile/patch

$(PATCH_DIR)/mapping.txt: $(START_DIR)/done scripts/metal_patch.py scripts/spares.py
	@mkdir -p $(@D)
	python3 scripts/metal_patch.py --def $(START_DIR)/saca_tile/final.def \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --title "Patch of the $(if $(GRADE),1 GHz,900 MHz) base tile" --mapping $@ --table $(PATCH_DIR)/mapping.rst

$(BUILD)/saca_tile/final.odb: $(BUILD)/%/final.odb: $(PATCH_DIR)/mapping.txt flow/metal_patch.tcl $(FLOW_COMMON) $(BACKEND_COMMON) \
  $$(call level_files,$$*) $$(call mode_sdcs,$$*) $$(call routed_views,$$*)
	@echo "metal patch of $*"
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@STAGE=patch INPUT=$(START_DIR)/saca_tile/final.odb PATCH_MAPPING=$< $(backend_env) \
	  $(call run_layout,flow/metal_patch.tcl,$(BUILD)/$*/logs/patch) \
	  || { grep -E "FAIL|ERROR" $(BUILD)/$*/logs/patch.log | tail -n 5; exit 1; }
	@grep -E "^patch: (setup|[0-9]+ nets)" $(BUILD)/$*/logs/patch.log | cut -c 1-200
	@python3 scripts/metal_patch.py rerouted --start $(START_DIR)/saca_tile/final.def --def $(BUILD)/$*/final.def \
	  --nets $(BUILD)/$*/reports/patch_nets.tsv > $(BUILD)/$*/reports/patch_rerouted.txt
	@head -n 1 $(BUILD)/$*/reports/patch_rerouted.txt

$(foreach f,final.def final.v final.spef,$(BUILD)/saca_tile/$(f)): $(BUILD)/saca_tile/final.odb
	@test -f $@

# the changed RTL's synthesized netlist, the reference of sign-off's
# equivalence check of the patched tile
route-saca_tile: $(BUILD)/saca_tile/synth.v

# the patch drawn over the patched base, from its final DEF
PATCH_PICTURE := doc/images/saca_tile_patch$(GRADE_SUFFIX).png
pictures: $(PATCH_PICTURE)

$(PATCH_PICTURE): $(BUILD)/saca_tile/final.def $(PATCH_DIR)/mapping.txt scripts/metal_patch.py $$(call routed_views,saca_tile)
	@mkdir -p $(BUILD)/saca_tile/pictures $(@D)
	@python3 scripts/metal_patch.py picture --def $< --mapping $(PATCH_DIR)/mapping.txt \
	  --nets $(BUILD)/saca_tile/reports/patch_nets.tsv --title "$(if $(GRADE),1 GHz,900 MHz) base tile, patched" --width 1000 \
	  $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(foreach lef,$(filter %.lef,$(call routed_views,saca_tile)),--macro-lef $(lef)) \
	  --out $(BUILD)/saca_tile/pictures/patch.mvg
	@convert mvg:$(BUILD)/saca_tile/pictures/patch.mvg -colors 32 $@
