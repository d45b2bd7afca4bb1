source flow/open.tcl
foreach partition $::env(ROUTED_PARTITIONS) {
  read_liberty $::env(PARTITION_DIR)/$partition/views/${partition}_$corner.lib
}
read_db $::env(INPUT)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)
file mkdir $view_dir

# a SPEF that names nets or pins missing from the database was extracted
# from another layout, and views made with it would not match the netlist
proc read_parasitics {} {
  set ::parasitics_read 0
  with_output_to_variable messages [join [list [list read_spef $::env(SPEF)] {set ::parasitics_read 1}] \n]
  puts -nonewline $messages
  if {!$::parasitics_read} {
    fail "the parasitics could not be read: $::env(SPEF)"
  }
  set missing [regexp -all -line {not found|has no (pin|node)} $messages]
  if {$missing > 0} {
    fail "$::env(SPEF) does not match the database ($missing nets, pins or nodes missing)"
  }
}

# port budgets count from the built tree's mean latency
set ::clock_tree_built 1
read_parasitics

if {[info exists ::env(HANDOFF_MODE)]} {
  # one mode's constraints as sign-off reads them, drivers included, written
  # out so that the file stands alone
  load_constraints $::env(HANDOFF_SDC)
  write_sdc -digits 4 $view_dir/$view.$::env(HANDOFF_MODE).sdc
} else {
  # a timing model of one corner a session, without the inputs' driving
  # cells, which would otherwise be counted into every arc, and with the
  # SPEF read again, since loads set after it count only then
  load_constraints $::env(ABSTRACT_SDC)
  read_parasitics
  write_timing_model -library_name ${view}_$corner -cell_name $top $view_dir/${view}_$corner.lib
  if {$corner eq "SS"} {
    source flow/handoff_lef.tcl
  }
}
