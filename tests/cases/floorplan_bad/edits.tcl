# A broken engine floorplan, made from the placed engine: the floorplan check
# must reject it with every failure listed in expected_failures.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Mode map flush with the west core edge, pins facing the boundary
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus FIRM
  }
}

# cand_valid moved to the east edge
set pin [lindex [[$block findBTerm cand_valid] getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
set width [$box dx]
set height [$box dy]
set die [$block getDieArea]
$pin setPlacementStatus PLACED
foreach shape [$pin getBoxes] { odb::dbBox_destroy $shape }
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [expr {[$box yMin] + $height}]

# One chain cut: the SI of a flop fed by another scan flop left open
set cut ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} { set cut $inst }
  }
  if {$cut ne ""} break
}
[$cut findITerm SI] disconnect

write_db $::env(BAD_OUT)
