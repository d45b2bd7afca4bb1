set level $::env(LEVEL)

proc fail {message} {
  puts "SDC NAMES FAIL $::level: $message"
  exit 1
}

foreach path [concat $::env(LIBS) $::env(NETLIST) $::env(SDCS)] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# each mode's file in a mode of its own on the final netlist, as the chip
# reads it
foreach sdc $::env(SDCS) {
  set mode [lindex [split [file tail $sdc] .] end-1]
  set ::sdc_read 0
  if {[catch {with_output_to_variable messages [list read_sdc -mode $mode $sdc]\n[list set ::sdc_read 1]} error]} {
    fail "[file tail $sdc] stopped: $error"
  }
  set unmatched [regexp -all -line {not found} $messages]
  set warnings [regexp -all -line {^\[?(WARNING|Warning)} $messages]
  if {!$::sdc_read} {
    puts $messages
    fail "[file tail $sdc] stopped with an error"
  }
  if {$unmatched > 0} {
    foreach line [split $messages \n] {
      if {[string match "*not found*" $line]} {
        puts "unmatched [file tail $sdc]: $line"
      }
    }
    fail "[file tail $sdc] names $unmatched objects missing from [file tail $::env(NETLIST)]"
  }
  puts "[file tail $sdc]: no unmatched name, $warnings other warnings"
  foreach line [split $messages \n] {
    if {[regexp {^\[?(WARNING|Warning)} $line]} {
      puts "  $line"
    }
  }
}
puts "SDC NAMES PASS $level"
