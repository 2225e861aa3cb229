# Slew sizing on extracted wires
# Every net with a pin over 90% of the limit gets the next stronger drive of
# its driver's family until the net is under that target, judged in the
# calling session on its extracted wires. A sized cell joins changed_insts
# and may move. A net that no stronger driver brings under the target is
# reported, and sign-off judges it.
set slew_limit 320 ;# ps: max_transition of every cell in the kit's Liberty
set slew_target [expr {0.9 * $slew_limit}]

# Pins over the target, as a list {pin slew ...}
proc slew_pins {target} {
  set found {}
  foreach pin [get_pins *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} { lappend found $pin $slew }
  }
  return $found
}

# The same cell at higher drives, weakest first: INVx2_ASAP7_75t_R gives
# INVx3_ASAP7_75t_R, INVx4_ASAP7_75t_R and so on
proc stronger_masters {master} {
  if {![regexp {^(.+?)x(p?)(\d+)f?(_ASAP7_75t_\w+)$} $master -> base p n suffix]} { return {} }
  set size [expr {$p eq "p" ? "0.$n" : $n}]
  set found {}
  foreach cell [get_lib_cells */${base}x*$suffix] {
    set name [get_name $cell]
    if {![regexp "^${base}x(p?)(\\d+)f?${suffix}\$" $name -> p2 n2]} continue
    set size2 [expr {$p2 eq "p" ? "0.$n2" : $n2}]
    if {$size2 > $size} { lappend found [list $size2 $name] }
  }
  return [lmap pair [lsort -real -index 0 $found] { lindex $pair 1 }]
}

proc net_worst_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

set over [slew_pins $slew_target]
utl::info FLW 86 "[expr {[llength $over] / 2}] pins over [format %.0f $slew_target] ps before sizing"
set sized {}
foreach {pin slew} $over {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  # Port-driven nets follow the SDC's input transition; unloaded tree cells
  # have no net.
  if {[llength $driver] != 1} continue
  set inst [get_cells -of_objects $driver]
  set name [get_full_name $inst]
  if {[dict exists $sized $name]} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set master [get_property $inst ref_name]
  if {[$db_inst isDoNotTouch]} {
    utl::warn FLW 87 "$name ($master) is dont_touch: [get_full_name $pin] stays at [format %.1f $slew] ps"
    continue
  }
  set choice ""
  foreach candidate [stronger_masters $master] {
    replace_cell $inst $candidate
    set choice $candidate
    if {[net_worst_slew $net] <= $slew_target} break
  }
  if {$choice eq ""} {
    utl::warn FLW 88 "$name ($master) has no stronger drive: [get_full_name $pin] stays at [format %.1f $slew] ps"
    continue
  }
  dict set sized $name $choice
  if {[$db_inst getPlacementStatus] eq "LOCKED"} { $db_inst setPlacementStatus PLACED }
  lappend changed_insts $db_inst
  utl::info FLW 85 "slew: $name $master -> $choice, [get_full_name $net] [format %.1f $slew] -> [format %.1f [net_worst_slew $net]] ps"
}
