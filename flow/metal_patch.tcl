source flow/scenes.tcl
set ::clock_tree_built 1
load_scenes

set block [ord::get_db_block]

# the mapping: gate NAME KIND SPARE OUTPUT_PIN OUTPUT_NET {PIN NET}..., and
# rewire INSTANCE PIN OLD_NET NET
set gates {}
set rewires {}
set channel [open $::env(PATCH_MAPPING)]
foreach line [split [string trim [read $channel]] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    gate {
      lappend gates [dict create gate [lindex $words 1] kind [lindex $words 2] spare [lindex $words 3] \
        output [dict create pin [lindex $words 4] net [lindex $words 5]] inputs [lrange $words 6 end]]
    }
    rewire {
      lappend rewires [dict create instance [lindex $words 1] pin [lindex $words 2] old_net [lindex $words 3] \
        net [lindex $words 4]]
    }
    default {
      fail "the mapping has a line that is neither a gate nor a rewired pin: $line"
    }
  }
}
close $channel
if {[llength $gates] == 0 || [llength $rewires] == 0} {
  fail "the mapping $::env(PATCH_MAPPING) holds no patch"
}

proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  fail "the patch names $name, which the base does not hold"
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "the patch names net $name, which the base does not hold"
  }
  return $net
}

# cells, places and fill of the base, held to the end
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/patch_base.spef
read_spef $level_dir/patch_base.spef
file delete $level_dir/patch_base.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# edits from here on are followed by the global router
global_route -start_incremental
set touched {}

# the gates' outputs first, so that a gate can take another's
foreach gate $gates {
  set name [dict get $gate output net]
  if {[$block findNet $name] ne "NULL"} {
    fail "net $name is in the base already"
  }
  set net [odb::dbNet_create $block $name]
  set inst [find_inst [dict get $gate spare]]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm [dict get $gate output pin]]
  if {[$iterm getNet] ne "NULL"} {
    fail "spare [dict get $gate spare] drives a net already"
  }
  $iterm connect $net
  dict set touched $name $net
}

# a used spare is logic now: its inputs leave the cluster's ties
foreach gate $gates {
  set inst [find_inst [dict get $gate spare]]
  dict for {pin name} [dict get $gate inputs] {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_* [$tie getName]]} {
      fail "[dict get $gate spare]/$pin is not tied"
    }
    $tie setDoNotTouch 0
    dict set touched [$tie getName] $tie
    $iterm disconnect
    set net [find_net $name]
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched $name $net
  }
  $inst setDoNotTouch 1
  puts "patch: [dict get $gate gate] on [dict get $gate spare] ([dict get $gate kind]) drives [dict get $gate output net]"
}

# the answer register's changed bits take the patch's outputs
foreach rewire $rewires {
  set inst [find_inst [dict get $rewire instance]]
  set iterm [$inst findITerm [dict get $rewire pin]]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [dict get $rewire old_net]} {
    fail "[dict get $rewire instance]/[dict get $rewire pin] is not on [dict get $rewire old_net]"
  }
  $iterm disconnect
  $iterm connect [find_net [dict get $rewire net]]
  dict set touched [$old getName] $old
  puts "patch: [dict get $rewire instance]/[dict get $rewire pin] moved from [$old getName] to [dict get $rewire net]"
}

# the tie nets lose their pins, so they keep no wire to them either
dict for {name net} $touched {
  if {[string match spare_* $name]} {
    $net setDoNotTouch 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "patch: [dict size $touched] nets to route: [lsort [dict keys $touched]]"

global_route -end_incremental -congestion_report_file $level_dir/reports/congestion_patch.rpt
detailed_route -output_drc $level_dir/reports/patch_drc.rpt -droute_end_iter $route_iterations -verbose 1

# the base layers stay as released: no cell added, removed, moved or resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    fail "cell $name is new"
  }
  if {[dict get $before $name] ne $now} {
    fail "cell $name changed from [dict get $before $name] to $now"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  fail "cells were removed"
}

# a new connection gets no antenna diode, which would be a base-layer cell
set antenna_violations [check_antennas -report_file $level_dir/reports/antenna_patch.rpt]
if {$antenna_violations > 0} {
  fail "$antenna_violations nets break the antenna rules after the patch"
}

write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog $level_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/final.spef
read_spef $level_dir/final.spef
report_stage final

# the patch's nets: routed length, worst slew and capacitance against their limits
set out [open $level_dir/reports/patch_nets.tsv w]
puts $out "net\tlength_um\tpins"
dict for {name net} $touched {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
  puts $out [format "%s\t%.1f\t%d" $name $length [llength [$net getITerms]]]
}
close $out
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violations [regexp -all {VIOLATED} $limits]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "patch: setup %.1f ps (base %.1f), hold %.1f ps (base %.1f), %d limit violations" \
  $setup $setup_before $hold $hold_before $violations]
foreach bit {0 24} {
  set pin [get_pins [format {u_register_core.answer_data\[%d\]$_DFFE_PP_/D} $bit]]
  report_checks -path_delay max -to $pin -format full_clock_expanded -digits 1
  report_checks -path_delay min -to $pin -digits 1
}
if {$violations > 0} {
  puts $limits
  fail "the patch breaks a slew, capacitance or fanout limit"
}
