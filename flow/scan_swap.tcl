source flow/open.tcl
load_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en net"
}

# each plain flip-flop becomes the scan flip-flop of the same drive and
# threshold under its own name; SDFH has only QN, as DFFHQN has, so the
# function is kept, and its scan input is tied to its own output until the
# chains are stitched after the first placement
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $master -> kind flavour]} {
    continue
  }
  if {![dict exists $scan_swap $kind]} {
    fail "$master has no scan twin"
  }
  set scan_master [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# what synthesis left unswapped has no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    fail "[$inst getName] ([$master getName]) is not a scan flip-flop"
  }
}
puts "scan flip-flops: $swapped"
report_design_area

run_hook scan_swap
save_stage
