# Top pins: every signal pin where release 1.2 has it
# Both parts must keep the released pins, but the pin placer orders each span
# by the placement, which the RTL and four lanes change. So every pin is
# placed from the released pin order (RELEASED_PINS), and the pin placer
# finds none left to place.
set released [open $::env(RELEASED_PINS)]
set placed 0
while {[gets $released line] >= 0} {
  if {[string match "#*" $line] || [string match "pin,*" $line]} continue
  lassign [split $line ,] name direction use layer edge x y
  if {$use ne "SIGNAL"} continue
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr placed
}
close $released

# The pin placer drew the released M6 pins 69 nm long, and place_pin draws
# them 70 nm, so each M6 shape is drawn again from the die edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set length [expr {round(0.069 * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getName] ne "M6"} continue
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {[$box xMin] == [$die xMin]} {
      set x1 [$box xMin]
      set x2 [expr {$x1 + $length}]
    } else {
      set x2 [$box xMax]
      set x1 [expr {$x2 - $length}]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
}

set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$placed != $signal_ports} {
  utl::error FLW 42 "the released pin order places $placed of $signal_ports ports"
}
utl::info FLW 43 "$placed pins placed as in $::env(RELEASED_PINS)"
