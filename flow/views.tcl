source flow/open.tcl
file mkdir $level_dir/views
read_db $::env(INPUT)

# the views are written from the routed layout with its tree, one corner a
# session, and without the inputs' driving cells, which would otherwise be
# counted into every arc of the model
set ::clock_tree_built 1
load_constraints $::env(ABSTRACT_SDC)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/views/$top.spef
read_spef $level_dir/views/$top.spef
run_hook views

write_timing_model -library_name ${top}_$corner $level_dir/views/${top}_$corner.lib
if {$corner eq "SS"} {
  write_partition_lef $level_dir/views/$top.lef
}
