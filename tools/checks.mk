# the project's own checks beside sign-off: scan shift and four-state
# simulation (poppy), flat timing and the targets on the databases (laypnr),
# and the IR drop shared between the levels from the sign-off runs (python);
# each check passes only on its own PASS line and a zero exit

CHECKS_DIR ?= $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECK_CORNERS := SS FF
CHECK_MODES := func shift

.PHONY: port-budget check-own check-scan-shift check-four-state check-flat-timing check-flat-timing-revision check-targets check-ir-share

# inputs of a level: its netlist and database (routed once the flow writes
# final.v and final.odb, placed until then), the partitions it holds and the
# models of the memories inside them
check_partitions = $(if $(filter saca_tile saca_tile_ceded,$(1)),$(PARTITIONS))
check_netlist = $(firstword $(wildcard $(BUILD)/$(1)/final.v) $(BUILD)/$(1)/3_4_place_detail.v)
check_database = $(firstword $(wildcard $(BUILD)/$(1)/final.odb) $(BUILD)/$(1)/3_4_place_detail.odb)
check_memories = $(sort $(SRAMS_$(1)) $(foreach p,$(call check_partitions,$(1)),$(SRAMS_$(p))))
check_memory_models = $(foreach m,$(call check_memories,$(1)),tb/macros/$(m).v)
SCAN_CHAIN_LIMIT := $(shell sed -n 's/^set scan_chain_limit \([0-9]*\).*/\1/p' flow/settings/common.tcl)

# every level is checked (or those given), and the check fails at the end
# if one level failed
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
define check_levels
@failed=0; for level in $(or $(2),$(LEVELS)); do \
  $(CHECKS_MAKE) $(1)-$$level || failed=$$((failed + 1)); \
done; \
echo "$(1): $$failed of $(words $(or $(2),$(LEVELS))) levels failed"; test $$failed -eq 0
endef

check-own:
	@failed=0; for check in check-scan-shift check-four-state check-flat-timing check-targets check-ir-share; do \
	  $(CHECKS_MAKE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of 5 failed"; test $$failed -eq 0

# cell models of every threshold flavour, from the kit's RVT models
$(CHECKS_DIR)/cells.v: scripts/scan_shift/cell_models.py
	@mkdir -p $(@D)
	@python3 $< $(PLATFORM_DIR)/verilog/stdcell $@

# scan shift: the chains traced in the netlists, then shifted in simulation
check-scan-shift:
	$(call check_levels,check-scan-shift)

check-scan-shift-%: $(CHECKS_DIR)/cells.v
	@dir=$(CHECKS_DIR)/scan_shift/$*; rm -rf $$dir; mkdir -p $$dir; \
	$(foreach l,$* $(call check_partitions,$*),cp $(call check_netlist,$(l)) $$dir/$(l).v;) \
	echo "scan shift of $* on $(foreach l,$* $(call check_partitions,$*),$(call check_netlist,$(l)))"; \
	python3 scripts/scan_shift/chains.py --design designs/$*.json --limit $(SCAN_CHAIN_LIMIT) --out $$dir \
	  $(foreach l,$* $(call check_partitions,$*),--netlist $$dir/$(l).v) > $$dir/chains.log 2>&1 \
	  || { cat $$dir/chains.log; grep -q "^SCAN SHIFT FAIL" $$dir/chains.log || echo "SCAN SHIFT FAIL $*: the chains were not traced"; exit 1; }; \
	status=0; poppy sim -nospecify +incdir+$$dir $< $(call check_memory_models,$*) \
	  $(foreach l,$* $(call check_partitions,$*),$$dir/$(l).v) scripts/scan_shift/scan_shift_tb.sv \
	  --top scan_shift_tb > $$dir/sim.log 2>&1 || status=$$?; \
	grep -E "^(chain [0-9]+:|SCAN SHIFT)" $$dir/sim.log || true; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" $$dir/sim.log; then \
	  grep -q "^SCAN SHIFT" $$dir/sim.log || { tail -n 5 $$dir/sim.log; echo "SCAN SHIFT FAIL $*: the simulation did not finish (exit $$status)"; }; \
	  exit 1; \
	fi

# four-state simulation from X after the shortest reset, on the RTL, the
# synthesized netlist and the layout's netlist
check-four-state:
	$(call check_levels,check-four-state)

four_state_bench = scripts/four_state/four_state_$(patsubst saca_%,%,$(1))_tb
four_state_sources = rtl synth layout

# wall-clock limit of one simulation in seconds, about 16 times the longest
# run measured; a run stopped there fails
FOUR_STATE_WALL ?= 30

# the tile is run with both resets at power-up, and with a later reset of
# the core or of the register port alone; a run is its source and case
four_state_resets_saca_tile = both core register
four_state_runs = $(foreach s,$(four_state_sources),$(or $(addprefix $(s)/,$(four_state_resets_$(1))),$(s)))

check-four-state-%: $(CHECKS_DIR)/cells.v
	@echo "four-state simulation of $* on the RTL, $(foreach l,$* $(call check_partitions,$*),$(BUILD)/$(l)/synth.v) and $(foreach l,$* $(call check_partitions,$*),$(call check_netlist,$(l)))"
	@failed=0; for run in $(call four_state_runs,$*); do \
	  source=$${run%%/*}; case $$run in */*) reset=+reset=$${run#*/} ;; *) reset= ;; esac; \
	  dir=$(CHECKS_DIR)/four_state/$*/$$run; rm -rf $$dir; mkdir -p $$dir; \
	  case $$source in \
	    rtl) files="$(call rtl_of,$*) $(call check_memory_models,$*) tb/macros/ICGx1_ASAP7_75t_L.v"; options= ;; \
	    synth) files="$< $(call check_memory_models,$*) $(foreach l,$* $(call check_partitions,$*),$(BUILD)/$(l)/synth.v)"; options=-nospecify ;; \
	    layout) files="$< $(call check_memory_models,$*) $(foreach l,$* $(call check_partitions,$*),$(call check_netlist,$(l)))"; options=-nospecify ;; \
	  esac; \
	  start=$$(date +%s.%N); status=0; \
	  timeout --kill-after=10 $(FOUR_STATE_WALL) poppy sim --threads $(THREADS) $$options $$files scripts/four_state/four_state_watch.sv \
	    $(call four_state_bench,$*).sv --top $(notdir $(call four_state_bench,$*)) $$reset > $$dir/sim.log 2>&1 || status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  case $$status in \
	    124|137) result="FOUR STATE FAIL $*: stopped at the wall-clock limit of $(FOUR_STATE_WALL) s" ;; \
	    *) result=$$(grep -E '^FOUR STATE' $$dir/sim.log || echo "FOUR STATE FAIL $*: the simulation did not finish (exit $$status)") ;; \
	  esac; \
	  echo "$$run: $$result ($$seconds s)"; \
	  grep -E "unknown a|expected|^[a-z].* within" $$dir/sim.log | sed 's/^/  /' || true; \
	  if [ $$status -ne 0 ] || ! grep -q "^FOUR STATE PASS" $$dir/sim.log; then failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# flat timing of the tile over every partition instance, one mode and
# corner a session: the sign-off run's netlists and extracted parasitics
# where every level has them, else the placed netlists with parasitics
# estimated from each level's placement
FLAT_TILE ?= saca_tile
FLAT_LEVELS = $(PARTITIONS) $(FLAT_TILE)
FLAT_ROUTED = $(if $(filter $(words $(FLAT_LEVELS)),$(words $(wildcard $(foreach l,$(FLAT_LEVELS),$(SIGNOFF_OUT)/$(l)/layout/final.v)))),yes)
flat_dir = $(CHECKS_DIR)/flat_timing
flat_netlist = $(if $(FLAT_ROUTED),$(SIGNOFF_OUT)/$(1)/layout/final.v,$(BUILD)/$(1)/3_4_place_detail.v)
flat_spef = $(if $(FLAT_ROUTED),$(SIGNOFF_OUT)/$(1)/parasitics/$(2).spef,$(flat_dir)/$(1).spef)
flat_memory_libs = $(foreach m,$(call check_memories,$(1)),$(LIB_DIR)/$(m).lib)
flat_views = $(foreach p,$(call check_partitions,$(1)),$(BUILD)/$(p)/abstract/$(p)_SS.lib)
flat_instances = top u_lane0 u_lane1 u_lane2 u_lane3 u_recursion
flat_level = $(if $(filter top,$(1)),$(FLAT_TILE),$(if $(filter u_lane%,$(1)),saca_lane,saca_recursion))

# estimates are made afresh at every call: a make prerequisite on a
# flow database would let this check rebuild the flow
define flat_estimate
STEP=estimate CORNER=SS LIBS="$(SLOW_LIBS) $(call flat_memory_libs,$(1)) $(call flat_views,$(1))" \
DATABASE=$(BUILD)/$(1)/3_4_place_detail.odb PLATFORM_DIR=$(PLATFORM_DIR) SPEF=$(flat_dir)/$(1).spef \
laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(flat_dir)/estimate_$(1).log scripts/flat_timing.tcl > /dev/null \
|| { grep "FAIL" $(flat_dir)/estimate_$(1).log; echo "FLAT TIMING FAIL: no parasitics estimated for $(1)"; exit 1; }
endef

check-flat-timing:
	@failed=0; for tile in saca_tile saca_tile_ceded; do \
	  echo "$$tile:"; $(CHECKS_MAKE) check-flat-timing-revision FLAT_TILE=$$tile || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# one revision of the tile
check-flat-timing-revision:
	@mkdir -p $(flat_dir)
	@$(if $(FLAT_ROUTED),true,$(foreach l,$(FLAT_LEVELS),$(call flat_estimate,$(l));) true)
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  if [ $$corner = SS ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  log=$(flat_dir)/$(FLAT_TILE)_$${mode}_$${corner}.log; status=0; \
	  STEP=time MODE=$$mode CORNER=$$corner TOP=saca_tile LIBS="$$libs $(call flat_memory_libs,saca_tile)" \
	    NETLISTS="$(foreach l,$(FLAT_LEVELS),$(call flat_netlist,$(l)))" \
	    SDC="constraints/saca_tile.$$mode.sdc constraints/saca_tile.drivers.sdc" \
	    SPEFS="$(foreach i,$(flat_instances),$(i) $(call flat_spef,$(call flat_level,$(i)),$$corner))" \
	    CLOCKS=$(if $(FLAT_ROUTED),propagated,ideal) \
	    PARASITICS="$(if $(FLAT_ROUTED),extracted from the routed layouts,estimated from placement with the platform's wire values)" \
	    REPORT=$(flat_dir)/$(FLAT_TILE)_$${mode}_$${corner}.rpt \
	    laypnr -no_init -no_splash -threads $(THREADS) -exit -log $$log scripts/flat_timing.tcl > /dev/null || status=$$?; \
	  grep -E "^(crossing|FLAT TIMING)" $$log || { tail -n 5 $$log; echo "FLAT TIMING FAIL $$mode $$corner: the session did not finish"; }; \
	  if [ $$status -ne 0 ] || ! grep -q "^FLAT TIMING PASS" $$log; then failed=$$((failed + 1)); fi; \
	done; done; test $$failed -eq 0

# targets the sign-off command does not measure, on each level's database
# and on the second revision's, which is held to the base's outline; the
# tile counts its partitions from their own runs
check-targets:
	$(call check_levels,check-targets,$(LEVELS) saca_tile_ceded)

check-targets-%:
	@mkdir -p $(CHECKS_DIR)/targets
	@$(foreach p,$(call check_partitions,$*),[ $(CHECKS_DIR)/targets/$(p).cells -nt $(call check_database,$(p)) ] \
	  || $(CHECKS_MAKE) check-targets-$(p) > /dev/null || true;)
	@status=0; if [ -n "$(filter $*,$(PARTITIONS))" ]; then \
	  LEVEL=$* STEP=start DATABASE=$(BUILD)/$*/2_2_scan_swap.odb \
	  laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(CHECKS_DIR)/targets/$*_start.log scripts/check_targets.tcl > /dev/null \
	  || status=$$?; grep -E "^(pass|FAIL|TARGETS)" $(CHECKS_DIR)/targets/$*_start.log \
	  || echo "TARGETS FAIL $* start: the check did not finish"; \
	  grep -q "^TARGETS PASS" $(CHECKS_DIR)/targets/$*_start.log || status=1; \
	fi; \
	LEVEL=$* DATABASE=$(call check_database,$*) COUNTS=$(CHECKS_DIR)/targets/$*.cells BASE_DEF=$(BUILD)/saca_tile/final.def \
	PARTITION_COUNTS="$(foreach p,$(call check_partitions,$*),$(p) $(CHECKS_DIR)/targets/$(p).cells)" \
	laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(CHECKS_DIR)/targets/$*.log scripts/check_targets.tcl > /dev/null \
	|| status=$$?; grep -E "^(pass|FAIL|skip|info|TARGETS)" $(CHECKS_DIR)/targets/$*.log || true; \
	grep -q "^TARGETS" $(CHECKS_DIR)/targets/$*.log || { tail -n 5 $(CHECKS_DIR)/targets/$*.log; echo "TARGETS FAIL $*: the check did not finish"; }; \
	grep -q "^TARGETS PASS" $(CHECKS_DIR)/targets/$*.log && [ $$status -eq 0 ]

# static IR drop shared between the levels: the top's own cells from the
# tile's sign-off run, each partition's cells from its own run
check-ir-share:
	@mkdir -p $(CHECKS_DIR)/ir_share
	@failed=0; for revision in saca_tile saca_tile_ceded; do \
	  log=$(CHECKS_DIR)/ir_share/$$revision.log; status=0; \
	  echo "$$revision:"; \
	  python3 scripts/ir_share/ir_share.py --tile $(SIGNOFF_OUT)/$$revision \
	    $(foreach p,$(PARTITIONS),--partition $(p)=$(SIGNOFF_OUT)/$(p)) > $$log 2>&1 || status=$$?; \
	  cat $$log; \
	  grep -q "^IR SHARE" $$log || echo "IR SHARE FAIL: the check did not finish (exit $$status)"; \
	  { [ $$status -eq 0 ] && grep -q "^IR SHARE PASS" $$log; } || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# the partitions' port budgets from the tile's flat paths at the slow
# corner, on the sign-off runs' netlists and parasitics (the budget chapter
# of the specification)
port-budget:
	@mkdir -p $(flat_dir)
	@test -n "$(FLAT_ROUTED)" || { echo "PORT BUDGET FAIL: no sign-off run of every level under $(SIGNOFF_OUT)"; exit 1; }
	@log=$(flat_dir)/port_budget_$(FLAT_TILE).log; status=0; \
	LIBS="$(SLOW_LIBS) $(call flat_memory_libs,saca_tile)" TOP=saca_tile \
	  NETLISTS="$(foreach l,$(FLAT_LEVELS),$(call flat_netlist,$(l)))" \
	  SDC="constraints/saca_tile.func.sdc constraints/saca_tile.drivers.sdc" \
	  SPEFS="$(foreach i,$(flat_instances),$(i) $(call flat_spef,$(call flat_level,$(i)),SS))" \
	  REPORT=$(flat_dir)/port_budget_$(FLAT_TILE).tsv \
	  laypnr -no_init -no_splash -threads $(THREADS) -exit -log $$log scripts/port_budget.tcl > /dev/null || status=$$?; \
	grep -E "^(budget|PORT BUDGET|u_)" $$log || tail -n 5 $$log; \
	[ $$status -eq 0 ] && grep -q "^PORT BUDGET DONE" $$log
