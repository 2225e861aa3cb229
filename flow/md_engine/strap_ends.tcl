# M6 strap ends, before global routing
# The supply straps on M6 end at the core edge, 25 nm from the M6 signal pins
# on the west and east die edges, which breaks end-of-line spacing wherever a
# pin lies beside a strap. We pull every M6 strap and its supply pin 0.3 um
# back from both core edges; the first and last M5 vias stand further in.
set block [ord::get_db_block]
set core [$block getCoreArea]
set setback [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set left [expr {[$core xMin] + $setback}]
set right [expr {[$core xMax] - $setback}]

proc trimmed {box left right} {
  return [list [expr {max([$box xMin], $left)}] [$box yMin] [expr {min([$box xMax], $right)}] [$box yMax]]
}

set trimmed_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box xMin] >= $left && [$box xMax] <= $right} continue
      lassign [trimmed $box $left $right] x1 y1 x2 y2
      odb::dbSBox_create $swire [$box getTechLayer] $x1 $y1 $x2 $y2 [$box getWireShapeType] [$box getDirection]
      odb::dbSBox_destroy $box
      incr trimmed_count
    }
  }

  # Supply pins follow their straps
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] {*}[trimmed $box $left $right]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus $status
  }
}
utl::info FLW 50 "$trimmed_count M6 straps pulled back from the core edges"
