# synthesis: gatesyn, place and route: laypnr, equivalence: eqcheck,
# four-state simulation: poppy (the sign-off command runs the benches in Verilator)

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; eqcheck --version)

# synthesis of one level: the settings come in through the environment
# (SYNTH_*), see tools/synth.tcl
SYNTH_EFFORT ?= medium
# the leakage price that holds the fastest threshold down: the default for
# 900 MHz, lower for the 1 GHz grade, whose speed comes from the threshold
# mix (the SLVT share is bounded by the targets check)
SYNTH_LEAK_PRICE ?= $(if $(GRADE),0.01,0.04)
run_synthesis = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1

# one stage of the layout flow: the script and its log
run_layout = laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2).log $(1) > /dev/null

# the tool's own settings for each stage, sourced by the flow where present
TOOL_HOOKS := tools/hooks

# equivalence of a netlist with the RTL: the reference is built from the RTL
# without the scan outputs, the netlist loses them in a copy, and scan_en is
# held at 0 (tools/equivalence.yaml); the run takes a real folder with its
# inputs one folder below.  The run starts from the design's resets, and an x
# that the reference holds (a read past the end of an array, say) may match
# any value.  Arguments: folder, top, netlist, macro Liberty, black boxes,
# sources, clocks, synthesis stages, resets as port:level
EQUIV_WALL ?= 1800
define run_equivalence
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(2) $(foreach l,$(SLOW_LIBS) $(4),--lib $(l)) $(foreach b,$(5),--blackbox $(b)) \
  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(6) > $(1)/ref.log 2>&1
python3 -c 'import re, sys; text = open(sys.argv[1]).read(); head, rest = text.split(";", 1); \
  names = [n.strip() for n in head[head.index("(") + 1:head.rindex(")")].split(",") if n.strip() != "scan_out"]; \
  rest = re.sub(r"\boutput(\s*\[[^]]*\]\s*scan_out\s*;)", r"wire\1", rest, count=1); \
  sys.stdout.write(head[:head.index("(") + 1] + ",\n    ".join(names) + ");" + rest)' $(3) > $(1)/in/net.v
cp -r $(8) $(1)/in/stages
sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(SLOW_LIBS) $(4),'$(l)'))|" \
  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach c,$(7),'$(c)'))|" -e 's|@CONTROL_RULE@|$(if $(word 2,$(7)),off,on)|' \
  -e "s|@RESETS@|$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(9))))|" \
  -e "s|@GOLDEN_X@|$$(grep -qsE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && echo dont_care || echo free)|" \
  -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(THREADS)|' tools/equivalence.yaml > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > equivalence.log 2>&1
endef

# the tile bench in the four-state simulator (tb/run.sh -s four-state), which
# compiles and runs each plusargs entry at once; one thread a run, since the
# script starts four runs side by side
FOUR_STATE_SIM := poppy sim --threads 1
export FOUR_STATE_SIM

# the tools that the flow needs, checked before CI starts
tools-present:
	@for tool in gatesyn laypnr eqcheck; do command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done
