source flow/open.tcl
read_db $::env(INPUT)

# the views are written without the inputs' driving cells, which would
# otherwise be counted into every arc of the model
load_constraints $::env(ABSTRACT_SDC)
estimate_parasitics -placement
run_hook abstract

file mkdir $level_dir/abstract
write_timing_model -library_name ${top}_$corner $level_dir/abstract/${top}_$corner.lib
if {$corner eq "SS"} {
  write_partition_lef $level_dir/abstract/$top.lef
}
