set level $::env(LEVEL)
set top $::env(TOP)
set level_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

set_thread_count $::env(THREADS)
source flow/settings/common.tcl
source flow/settings/$level.tcl

# views at the corner of this session; the macros' Liberty comes last
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib $::env($corner_libs) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
foreach partition $::env(PARTITIONS) {
  read_liberty $::env(PARTITION_DIR)/$partition/abstract/${partition}_$corner.lib
}

proc load_stage {} {
  read_db $::env(INPUT)
  load_constraints
}

# a constraint that names nothing stops the flow
proc load_constraints {} {
  with_output_to_variable messages {
    foreach sdc $::env(SDC) {
      read_sdc $sdc
    }
  }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[string match "*not found*" $line]} {
      fail "constraint matches nothing: $line"
    }
  }
  source $::platform/setRC.tcl
}

# an endpoint or register left untimed stops the flow
proc check_timing_setup {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  }
  if {[string trim $report] ne ""} {
    puts $report
    fail "timing setup is incomplete (unconstrained endpoints, unclocked registers or loops above)"
  }
}

proc save_stage {} {
  write_db $::level_dir/$::stage.odb
}

# the tool's own settings for a stage, kept apart from the flow
proc run_hook {name} {
  set hook $::env(TOOL_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}
