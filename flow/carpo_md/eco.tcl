# carpo_md ECO on the routed database: hold at the heads of the top's chains,
# clock slew at the clk_qtr reset synchronizer, and slew on the extracted wires
source $::env(SCRIPTS_DIR)/load.tcl
# The back end repairs at the slow corner alone. A part can have the ECO
# judge slew at more corners (TOP_ECO_CORNERS).
if {[env_var_exists_and_non_empty TOP_ECO_CORNERS]} { set ::env(CORNERS) $::env(TOP_ECO_CORNERS) }
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(ECO_SOURCE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $source/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Parasitics
# Extracted from the routed top in a session of their own (eco_parasitics.tcl)
# with the rules that sign-off's extraction gives the same slews with. Nets
# that the edits below make have none.
read_sdc $source/6_final.sdc
set_propagated_clock [all_clocks]
if {[llength $::env(CORNERS)] > 1} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }
} else {
  read_spef $::env(ECO_SPEF)
}

# Incremental round
# The global router takes only the nets changed after its start, so the
# edits follow it. Every cell but the new and moved ones stays LOCKED.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Chain heads
# Sign-off found shift hold at TT 45 ps short from scan_in[1] and scan_in[3]:
# the port delay counts from the mean scan_clk arrival, and the first flops
# of those chains sit on leaves that the core floor delayed. Each top chain's
# head gets two HB4 between its port buffer and the flop's SI, some 90 ps at
# TT; shift setup has over 5 ns to spare.
set changed_insts {}
set heads 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  # Through the input buffer, hold buffers and wire repeaters to the first SI
  set buffer_net [$bterm getNet]
  set flop_pins {}
  for {set hop 0} {$hop < 8 && ![llength $flop_pins]} {incr hop} {
    set next ""
    foreach iterm [$buffer_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend flop_pins $iterm }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set next [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {![llength $flop_pins]} {
      if {$next eq ""} break
      set buffer_net $next
    }
  }
  if {[llength $flop_pins] != 1 || $buffer_net eq [$bterm getNet]} continue
  set flop_pin [lindex $flop_pins 0]
  lassign [[$flop_pin getInst] getLocation] x y
  set net $buffer_net
  foreach stage {0 1} {
    set name eco_head_${heads}_$stage
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${name}_net]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $next
    set net $next
    lappend changed_insts $cell
  }
  $flop_pin disconnect
  $flop_pin connect $net
  utl::info FLW 80 "[$bterm getName]: two HB4 ahead of [[$flop_pin getInst] getName]/SI"
  incr heads
}
if {$heads != 4} { utl::error FLW 81 "expected four top chain heads behind input buffers, found $heads" }

# clk_qtr reset synchronizer
# Its two flops were placed at the west end of the channel, beside the reset
# port, while their clk_qtr leaf serves the decision registers in the east.
# The 97 um of clock wire gave their clock pins 89 ps of slew at TT (limit
# 60). They move next to their leaf buffer.
foreach name {u_rst_sync_qtr.rst_sync_meta$_DFF_PN0_ u_rst_sync_qtr.rst_sync_out$_DFF_PN0_} {
  set flop [$block findInst $name]
  if {$flop eq "NULL"} { utl::error FLW 82 "no $name" }
  set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
  $flop setLocation {*}[[$leaf getInst] getLocation]
  $flop setPlacementStatus PLACED
  lappend changed_insts $flop
  utl::info FLW 83 "$name moved beside [[$leaf getInst] getName]"
}

# The buffer that insert_buffer made for a load, whose name gets a number
proc inserted_driver {load} {
  return [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
}

# The moved flops leave the cells between them and their output's loads
# where they were. At four lanes the leaf sits 120 um east of them, and
# sign-off read 388 ps of slew at the second flop's D and 335 ps at its
# output (SS). Where TOP_SYNC_BUFFER names a cell, every cell between the
# flops moves with them (the inverter, and a hold buffer that sign-off found
# left 135 um west of it, 558 ps at the inverter's input), and the output gets
# that buffer beside the flop.
if {[env_var_exists_and_non_empty TOP_SYNC_BUFFER]} {
  set meta [$block findInst {u_rst_sync_qtr.rst_sync_meta$_DFF_PN0_}]
  set out [$block findInst {u_rst_sync_qtr.rst_sync_out$_DFF_PN0_}]
  lassign [$out getLocation] x y
  set driver [[[$out findITerm D] getNet] getFirstOutput]
  for {set hop 0} {[[$driver getInst] getName] ne [$meta getName]} {incr hop} {
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$hop >= 8 || $input eq "NULL"} {
      utl::error FLW 98 "[$cell getName] between the clk_qtr synchronizer's flops is no buffer or inverter"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend changed_insts $cell
    utl::info FLW 95 "[$cell getName] moved beside the synchronizer"
    set driver [[$input getNet] getFirstOutput]
  }
  set output [[$out findITerm QN] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $::env(TOP_SYNC_BUFFER) -net [sta::find_net [$output getName]] -load_pins $loads \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name eco_sync_buffer
  set buffer [inserted_driver [lindex $loads 0]]
  lappend changed_insts $buffer
  utl::info FLW 96 "[$buffer getName] ($::env(TOP_SYNC_BUFFER)) drives [llength $loads] loads of [$output getName]"
}
# Engine record-valid outputs
# Each engine's rec_valid selects in the collector's record logic, some 42 fF
# of wire and gates. Flat timing read -42.8 ps at SS from engine 0's rec_valid
# into the collector FIFO, with 281 ps of slew out of the engine's output
# BUFx2, while the top timed with the engine's view read +141.7 ps. A BUFx12f
# beside each engine's pin takes the loads, so the engine drives a stub.
set units [$block getDbUnitsPerMicron]
foreach engine {0 1 2 3} {
  set iterm [[$block findInst u_engine$engine] findITerm rec_valid]
  if {$iterm eq "NULL"} { utl::error FLW 122 "u_engine$engine has no rec_valid pin" }
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [sta::find_net [$net getName]] -load_pins $loads \
    -location [list $x $y] -buffer_name eco_rec_valid_$engine
  set buffer [inserted_driver [lindex $loads 0]]
  lappend changed_insts $buffer
  utl::info FLW 123 "[$buffer getName] drives [llength $loads] loads of u_engine$engine/rec_valid"
}

global_connect

# Slew
# Sign-off read four pins up to 7% over Liberty's slew limit at SS, the worst
# an INVx2 driving an engine read-data bit to all four engines (42 fF, 341
# ps), on wires that an estimate from placement puts at 208 ps; repair_design
# on that estimate left them. Here they are sized on the extracted wires,
# the engines' input pins included.
source $::env(FLOW_DIR)/scripts/slew_sizing.tcl

# Split loads
# Where a net stays over the target at its driver's strongest drive (a
# BUFx24 with 130 load pins read 346 ps at FF), and TOP_SPLIT_BUFFER names a
# cell, its loads are cut along the net's longer side into groups of at most
# 40. The group nearest the driver stays on it, and each other group gets
# that buffer at its centre. A dont_touch load (the clock mux's test_mode
# pin) stays on the driver, since insert_buffer refuses it (RSZ-3006).
if {[env_var_exists_and_non_empty TOP_SPLIT_BUFFER]} {
  set units [$block getDbUnitsPerMicron]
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
    if {$count < 8} continue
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
      insert_buffer -buffer_cell $::env(TOP_SPLIT_BUFFER) -net $net -load_pins $pins \
        -location [list [expr {$cx / $units}] [expr {$cy / $units}]] -buffer_name eco_split_$splits
      set buffer [inserted_driver [lindex $pins 0]]
      lappend changed_insts $buffer
      utl::info FLW 97 [format "split: %s drives %d of the %d loads of %s (%.1f ps)" [$buffer getName] \
        [llength $part] $count $key $slew]
      incr splits
    }
  }
}

# Clock slew
# Sign-off judges registers' clock pins at the typical corner (60 ps). At
# four lanes a clk_qtr leaf BUFx12 reached 60.1 ps there, on 90 um of wire to
# three flops of the decision port; the wire holds most of it, and a BUFx24
# read 56.6 ps. Where TOP_CLOCK_SLEW_TARGET is set (ps at the corner
# TOP_CLOCK_SLEW_CORNER), the driver of each net with a register clock pin
# over it gets the next stronger drive until the net is under it, and keeps
# the strongest if none is.
proc corner_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -corner $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
    utl::error FLW 99 "unread slew of [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

proc clock_net_slew {net corner} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {[lsearch -exact $::clock_pins [get_full_name $pin]] < 0} continue
    set worst [expr {max($worst, [corner_slew $pin $corner])}]
  }
  return $worst
}

if {[env_var_exists_and_non_empty TOP_CLOCK_SLEW_TARGET]} {
  set clock_corner $::env(TOP_CLOCK_SLEW_CORNER)
  set clock_target $::env(TOP_CLOCK_SLEW_TARGET)
  # Macros' clock pins are not judged, and the nets of cells moved above have
  # no parasitics for their new places.
  set ::clock_pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [lsearch -exact $changed_insts $inst] >= 0} continue
    lappend ::clock_pins [get_full_name $pin]
  }
  set clock_nets {}
  foreach name $::clock_pins {
    set pin [get_pins $name]
    if {[corner_slew $pin $clock_corner] > $clock_target} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[lsearch -exact $clock_nets $net] < 0} { lappend clock_nets $net }
    }
  }
  utl::info FLW 100 "[llength $clock_nets] clock nets with a register clock pin over $clock_target ps at $clock_corner"
  foreach key $clock_nets {
    set net [get_nets $key]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} continue
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    set before [clock_net_slew $net $clock_corner]
    set choice ""
    foreach candidate [stronger_masters $master] {
      replace_cell $inst $candidate
      set choice $candidate
      if {[clock_net_slew $net $clock_corner] <= $clock_target} break
    }
    if {$choice eq ""} {
      utl::warn FLW 101 "[get_full_name $inst] ($master) has no stronger drive: $key stays at [format %.1f $before] ps"
      continue
    }
    lappend changed_insts [sta::sta_to_db_inst $inst]
    utl::info FLW 102 [format "clock slew: %s %s -> %s, %s %.1f -> %.1f ps at %s" [get_full_name $inst] $master \
      $choice $key $before [clock_net_slew $net $clock_corner] $clock_corner]
  }
}

set left [slew_pins $slew_limit]
utl::info FLW 89 "[dict size $sized] drivers sized; [expr {[llength $left] / 2}] pins over [format %.0f $slew_limit] ps on the extracted wires"
foreach {pin slew} $left { utl::warn FLW 90 "over the limit: [get_full_name $pin] [format %.1f $slew] ps" }

# Legalise the changed cells only
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed_nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $changed_nets $net] < 0} { lappend changed_nets $net }
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

source $::env(FLOW_DIR)/scripts/eco_route.tcl
foreach net $changed_nets {
  if {[$net getWire] eq "NULL"} { utl::error FLW 84 "[$net getName] is not routed" }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The flow's final report and GDS stages take it from here.
orfs_write_db $results/6_1_fill.odb
file copy -force $source/6_final.sdc $results/6_1_fill.sdc
