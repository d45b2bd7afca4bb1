set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
if {$::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef {*}$::env(SYNTH_LEFS)
set_thread_count $::env(SYNTH_THREADS)

# sources
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -unit_per_file -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_RTL)

# registers stay as the source writes them, so that sign-off pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# wires and the leakage price that holds the fastest threshold down
source $::env(SYNTH_RC)
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc
}

# clock gates stay, the always-enabled ones too
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist $out/synth.v
