# Site of an ECO cell in front of an input pin
# Beside the pin's cell, or for a macro pin outside the macro's halo at its
# nearest edge, so that legalisation has rows close by.
proc eco_site {pin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] - x y
  set inst [$db_pin getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set clearance [expr {round(3.0 * $units)}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set nearest [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $nearest {
      0 { set x [expr {[$box xMin] - $clearance}] }
      1 { set x [expr {[$box xMax] + $clearance}] }
      2 { set y [expr {[$box yMin] - $clearance}] }
      3 { set y [expr {[$box yMax] + $clearance}] }
    }
  }
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
