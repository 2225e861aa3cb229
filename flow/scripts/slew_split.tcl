# Split loads on extracted wires
# Sourced after slew_sizing.tcl, with split_buffer naming the cell. Where a
# net stays over the target at its driver's strongest drive (a BUFx24 with
# 130 load pins read 346 ps at FF at the top, and one with 96 loads 355.7 ps
# at FF in the four-lane engine), its loads are cut along the net's longer
# side into groups of at most 40. The group nearest the driver stays on it,
# and each other group gets that buffer at its centre. A dont_touch load
# (the clock mux's test_mode pin) stays on the driver, since insert_buffer
# refuses it (RSZ-3006). Each new buffer joins changed_insts.
set split_units [[ord::get_db_block] getDbUnitsPerMicron]
set split_nets {}
foreach {pin slew} [slew_pins $slew_target] {
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction==output"]] != 1} continue
  set key [get_full_name $net]
  if {![dict exists $split_nets $key] || [dict get $split_nets $key] < $slew} { dict set split_nets $key $slew }
}

set splits 0
dict for {key slew} $split_nets {
  set net [sta::find_net $key]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] - dx dy
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set db_load [sta::sta_to_db_pin $load]
    if {$db_load eq "NULL" || [[$db_load getInst] isDoNotTouch]} continue
    lassign [$db_load getAvgXY] - lx ly
    lappend loads [list $lx $ly $load]
  }
  set count [llength $loads]

  # Few loads: where the net is over the limit itself, those over 20 um from
  # the driver get one buffer beside it, which then drives the long wire. The
  # divider's next-state gate in the channel reached div_qtr 110 um west
  # through an OAI21x1, its strongest drive, at 325 ps at SS (layout of
  # db7b540). A hold cell keeps its wire, which is part of its delay.
  if {$count < 8} {
    if {$slew <= $slew_limit || [string match HB* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set far {}
    foreach load $loads {
      lassign $load lx ly pin
      if {abs($lx - $dx) + abs($ly - $dy) > 20 * $split_units} { lappend far $pin }
    }
    if {![llength $far]} continue
    insert_buffer -buffer_cell $split_buffer -net $net -load_pins $far \
      -location [list [expr {double($dx) / $split_units}] [expr {double($dy) / $split_units}]] -buffer_name eco_split_$splits
    set buffer [[[[sta::sta_to_db_pin [lindex $far 0]] getNet] getFirstOutput] getInst]
    lappend changed_insts $buffer
    utl::info FLW 97 [format "split: %s beside the driver takes %d far loads of the %d of %s (%.1f ps)" \
      [$buffer getName] [llength $far] $count $key $slew]
    incr splits
    continue
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set loads [lsort -real -index $axis $loads]
  set groups [expr {max(2, ($count + 39) / 40)}]

  set parts {}
  for {set i 0} {$i < $groups} {incr i} {
    set part [lrange $loads [expr {$i * $count / $groups}] [expr {($i + 1) * $count / $groups - 1}]]
    set cx [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part { lindex $load 0 }]]] / [llength $part]}]
    set cy [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]]] / [llength $part]}]
    lappend parts [list [expr {abs($cx - $dx) + abs($cy - $dy)}] $cx $cy $part]
  }
  set parts [lsort -real -index 0 $parts]
  foreach entry [lrange $parts 1 end] {
    lassign $entry - cx cy part
    set pins [lmap load $part { lindex $load 2 }]
    insert_buffer -buffer_cell $split_buffer -net $net -load_pins $pins \
      -location [list [expr {$cx / $split_units}] [expr {$cy / $split_units}]] -buffer_name eco_split_$splits
    set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    lappend changed_insts $buffer
    utl::info FLW 97 [format "split: %s drives %d of the %d loads of %s (%.1f ps)" [$buffer getName] \
      [llength $part] $count $key $slew]
    incr splits
  }
}
