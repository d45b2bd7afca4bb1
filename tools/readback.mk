# the hand-off views read back as the chip reads them, for every level
# under $(BUILD)/views: each abstract against its routed DEF (python), each
# corner's timing model in a one-instance wrapper against the level's own
# netlist and SPEF, and each mode's constraints on the final netlist
# (laypnr); the views are read where they lie, and a missing file fails

CHECKS_DIR ?= $(BUILD)/checks
READBACK_DIR ?= $(CHECKS_DIR)/views_readback
READBACK_VIEWS ?= $(BUILD)/views
READBACK_LEVELS := saca_lane saca_recursion saca_tile saca_tile_ceded
READBACK_CORNERS := SS TT FF
READBACK_MODES := func shift

# largest difference in slack between a port's path through the model and
# the same path in the netlist: 3 ps, under half the hold uncertainty, or
# 0.5% of the path's arrival where that is more, because a model's table
# steps grow with the slow slews of the long register port nets
READBACK_TOLERANCE_PS ?= 3
READBACK_TOLERANCE_SHARE ?= 0.005

# a damaged or other copy of one view is checked in place of the hand-off
# one with READBACK_LEF_LEVEL=FILE, READBACK_LIB_LEVEL_CORNER=FILE or
# READBACK_SDC_LEVEL_MODE=FILE
readback_design = $(if $(filter saca_tile_ceded,$(1)),saca_tile,$(1))
readback_partitions = $(if $(filter saca_tile,$(call readback_design,$(1))),$(PARTITIONS))
readback_lef = $(or $(READBACK_LEF_$(1)),$(READBACK_VIEWS)/$(1)/$(1).lef)
readback_lib = $(or $(READBACK_LIB_$(1)_$(2)),$(READBACK_VIEWS)/$(1)/$(1)_$(2).lib)
readback_sdc = $(or $(READBACK_SDC_$(1)_$(2)),$(READBACK_VIEWS)/$(1)/$(1).$(2).sdc)
readback_cell_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter TT,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))
readback_macro_lefs = $(call sram_lefs,$(call readback_design,$(1))) \
  $(foreach p,$(call readback_partitions,$(1)),$(READBACK_VIEWS)/$(p)/$(p).lef)
readback_macro_libs = $(call sram_libs,$(call readback_design,$(1))) \
  $(foreach p,$(call readback_partitions,$(1)),$(READBACK_VIEWS)/$(p)/$(p)_$(2).lib)

.PHONY: check-views $(foreach l,$(READBACK_LEVELS),check-views-$(l))

# every level is checked, and the target fails at the end if one failed
check-views:
	@failed=""; \
	$(foreach l,$(READBACK_LEVELS),( $(call readback_level,$(l)) ) || failed="$$failed $(l)";) \
	if [ -n "$$failed" ]; then echo "VIEWS READBACK FAIL:$$failed"; exit 1; fi; \
	echo "VIEWS READBACK PASS: $(READBACK_LEVELS), corners $(READBACK_CORNERS), modes $(READBACK_MODES)"

$(foreach l,$(READBACK_LEVELS),check-views-$(l)): check-views-%:
	@$(call readback_level,$*)

# one level: every part runs, and the level fails at the end if one did
define readback_level
dir=$(READBACK_DIR)/$(1); rm -rf $$dir; mkdir -p $$dir; failed=0; \
echo "$(1): abstract $(call readback_lef,$(1)) against $(BUILD)/$(1)/final.def"; \
python3 scripts/views_readback/lef_def.py --level $(1) --cell $(call top_of,$(call readback_design,$(1))) \
  --lef $(call readback_lef,$(1)) --def $(BUILD)/$(1)/final.def --tech-lef $(TECH_LEF) \
  $(foreach f,$(call readback_macro_lefs,$(1)),--macro-lef $(f)) > $$dir/lef_def.log 2>&1 || true; \
{ grep -E "^(mismatch|LEF DEF)" $$dir/lef_def.log || true; } | head -n 12 | sed 's/^/  /'; \
grep -q "^LEF DEF PASS" $$dir/lef_def.log || { grep -q "^LEF DEF" $$dir/lef_def.log \
  || { tail -n 3 $$dir/lef_def.log; echo "  LEF DEF FAIL $(1): the comparison did not finish"; }; failed=1; }; \
corners="$(READBACK_CORNERS)"; \
python3 scripts/views_readback/probe.py --netlist $(READBACK_VIEWS)/$(1)/$(1).v --sdc $(READBACK_VIEWS)/$(1)/$(1).func.sdc \
  --out $$dir > $$dir/probe.log 2>&1 || { corners=; failed=1; echo "  MODEL TIMING FAIL $(1): no wrapper or probe"; }; \
sed 's/^/  /' $$dir/probe.log; \
for corner in $$corners; do \
  case $$corner in \
    SS) libs="$(call readback_cell_libs,SS)"; macros="$(call readback_macro_libs,$(1),SS)"; model="$(call readback_lib,$(1),SS)";; \
    TT) libs="$(call readback_cell_libs,TT)"; macros="$(call readback_macro_libs,$(1),TT)"; model="$(call readback_lib,$(1),TT)";; \
    FF) libs="$(call readback_cell_libs,FF)"; macros="$(call readback_macro_libs,$(1),FF)"; model="$(call readback_lib,$(1),FF)";; \
  esac; \
  SIDE=block CORNER=$$corner LEVEL=$(1) TOP=$(call top_of,$(call readback_design,$(1))) LIBS="$$libs $$macros" \
    NETLIST=$(READBACK_VIEWS)/$(1)/$(1).v SPEF=$(READBACK_VIEWS)/$(1)/$(1)_$$corner.spef \
    SDC=constraints/$(call readback_design,$(1)).func.sdc PORTS_SDC=$$dir/ports.sdc PORTS=$$dir/ports.tsv OUT=$$dir/block_$$corner.tsv \
    laypnr -no_init -no_splash -threads $(THREADS) -exit -log $$dir/block_$$corner.log scripts/views_readback/model_timing.tcl > /dev/null || true; \
  SIDE=model CORNER=$$corner LEVEL=$(1) TOP=$(call top_of,$(call readback_design,$(1))) LIBS="$$libs" MODEL_LIB=$$model \
    WRAPPER=$$dir/wrapper.v MODEL_SDC=$$dir/model.sdc PORTS_SDC=$$dir/ports.sdc PORTS=$$dir/ports.tsv OUT=$$dir/model_$$corner.tsv \
    laypnr -no_init -no_splash -threads 1 -exit -log $$dir/model_$$corner.log scripts/views_readback/model_timing.tcl > /dev/null || true; \
  for side in block model; do \
    grep -q "^MODEL TIMING DONE" $$dir/$${side}_$$corner.log || { grep "MODEL TIMING FAIL" $$dir/$${side}_$$corner.log \
      || { tail -n 3 $$dir/$${side}_$$corner.log; echo "MODEL TIMING FAIL $(1) $$corner $$side: the session did not finish"; }; } | sed 's/^/  /'; \
  done; \
  python3 scripts/views_readback/compare.py --level $(1) --corner $$corner --tolerance $(READBACK_TOLERANCE_PS) --tolerance-share $(READBACK_TOLERANCE_SHARE) \
    --block $$dir/block_$$corner.tsv --model $$dir/model_$$corner.tsv > $$dir/compare_$$corner.log 2>&1 || true; \
  { grep -E "^($(1) |mismatch|MODEL TIMING)" $$dir/compare_$$corner.log || true; } | sed 's/^/  /'; \
  grep -q "^MODEL TIMING PASS" $$dir/compare_$$corner.log || failed=1; \
done; \
LEVEL=$(1) TOP=$(call top_of,$(call readback_design,$(1))) LIBS="$(SLOW_LIBS) $(call readback_macro_libs,$(1),SS)" \
  NETLIST=$(READBACK_VIEWS)/$(1)/$(1).v SDCS="$(foreach m,$(READBACK_MODES),$(call readback_sdc,$(1),$(m)))" \
  laypnr -no_init -no_splash -threads 1 -exit -log $$dir/sdc_names.log scripts/views_readback/sdc_names.tcl > /dev/null || true; \
{ grep -E "^(unmatched|SDC NAMES|[a-z_]+\.[a-z]+\.sdc:)" $$dir/sdc_names.log || true; } | head -n 12 | sed 's/^/  /'; \
grep -q "^SDC NAMES" $$dir/sdc_names.log || { tail -n 3 $$dir/sdc_names.log; echo "  SDC NAMES FAIL $(1): the session did not finish"; }; \
grep -q "^SDC NAMES PASS" $$dir/sdc_names.log || failed=1; \
if [ $$failed -ne 0 ]; then echo "VIEWS READBACK FAIL $(1)"; fi; \
test $$failed -eq 0
endef
