
# inputs from the environment, lists separated by spaces
set top $::env(ENABLE_TOP)
set macro_files $::env(ENABLE_MACRO_FILES)
set design_files $::env(ENABLE_DESIGN_FILES)
set output $::env(ENABLE_OUTPUT)

# macros and the gate cell stay instances
set blackboxes {}
foreach name $::env(ENABLE_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $name
}

# arrays in flip-flops are registers here, as synthesis maps them
yosys read_slang {*}$macro_files {*}$design_files --top $top --ignore-assertions --no-implicit-memories {*}$blackboxes
yosys proc
yosys opt_clean
yosys opt_dff
yosys stat
yosys write_json $output
