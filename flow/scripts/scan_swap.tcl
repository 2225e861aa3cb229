# Scan flop swap, run after the floorplan
# Every DFFHQN becomes the SDFH of the same drive and threshold. SDFH has QN
# only, like DFFHQN, so D, CLK and QN keep their nets and the chains invert.
# SE goes to scan_en; SI stays open until the chains are stitched after
# global placement. Flops matching SCAN_SKIP (reset synchronizers, divider)
# stay plain. We rebuild each instance because swapMaster needs equal pins.
set block [ord::get_db_block]
set db [ord::get_db]
set skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : {}}]
set scan_enable [[$block findBTerm scan_en] getNet]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[matches_any $name $skip]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} { utl::error FLW 10 "no SDFHx${drive}_ASAP7_75t_$vt for $name" }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 11 "scan swap: $swapped flops to SDFH, $kept kept plain"
