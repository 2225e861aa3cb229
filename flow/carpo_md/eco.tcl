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

# Core floor on the extracted wires
# The tree step raises early core leaves on estimated wires. At four lanes
# routing left the line SRAM's clock pin at 253.8 ps at SS, and the registers
# that take the qtr_in_reset_core and out_left crossings at 270 ps, 44 and
# 28 ps under the floor of 298 ps. Flat timing read a clk_core spread of
# 89.5 ps and 108.1 ps of skew from clk_qtr into them (limit 80 for both).
# Every leaf more than TOP_ECO_FLOOR_SLACK (15 ps unless the part sets it)
# under the floor is raised as in the tree step. The floor is measured with
# the slow corner alone, since with several corners loaded a divided clock's
# latency mixes them (clk_qtr's mean read 37 ps early with three). Where the
# part loads more corners here, the parasitics session measures and lists
# the leaves. At two lanes, with the floor left to the tree step, flat
# timing read 88.5 ps of skew from the clk_qtr reset synchronizer into
# qtr_in_reset_core's first flop, at 275 ps.
source $::env(FLOW_DIR)/carpo_md/clock_floor.tcl
if {[file exists $::env(ECO_SPEF).floor]} {
  set file [open $::env(ECO_SPEF).floor]
  set floor_leaves [read $file]
  close $file
} elseif {[llength $::env(CORNERS)] == 1} {
  source /opt/signoff/sdc.tcl
  set floor_leaves [leaves_under_floor [expr {[env_var_exists_and_non_empty TOP_ECO_FLOOR_SLACK] ? $::env(TOP_ECO_FLOOR_SLACK) : 15}]]
} else {
  utl::error FLW 135 "the core floor needs a measure with one corner loaded"
}

# Incremental round
# The global router takes only the nets changed after its start, so the
# edits follow it. Every cell but the new and moved ones stays LOCKED.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set changed_insts {}

set raised 0
dict for {net_name gap} $floor_leaves {
  raise_leaf [$block findNet $net_name] eco_floor_$raised $gap
  foreach name [list eco_floor_$raised eco_floor_${raised}_delay] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend changed_insts $inst }
  }
  incr raised
}
utl::info FLW 131 "$raised core leaves raised"

# Chain heads
# Sign-off found shift hold at TT 45 ps short from scan_in[1] and scan_in[3]:
# the port delay counts from the mean scan_clk arrival, and the first flops
# of those chains sit on leaves that the core floor delayed. Each top chain's
# head gets two HB4 between its port buffer and the flop's SI, some 90 ps at
# TT; shift setup has over 5 ns to spare.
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
proc beside_leaf {name} {
  set flop [[ord::get_db_block] findInst $name]
  if {$flop eq "NULL"} { utl::error FLW 82 "no $name" }
  set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
  $flop setLocation {*}[[$leaf getInst] getLocation]
  $flop setPlacementStatus PLACED
  lappend ::changed_insts $flop
  utl::info FLW 83 "$name moved beside [[$leaf getInst] getName]"
  return $flop
}

beside_leaf {u_rst_sync_qtr.rst_sync_meta$_DFF_PN0_}
beside_leaf {u_rst_sync_qtr.rst_sync_out$_DFF_PN0_}

# The buffer that insert_buffer made for a load, whose name gets a number
proc inserted_driver {load} {
  return [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
}

# The moved flops leave the cells between them where they were, so every
# cell between the flops moves with them (an inverter, and at four lanes a
# hold buffer that sign-off found 135 um west of it, 558 ps at the inverter's
# input). Left behind at two lanes, the inverter read 425 ps at its input at
# SS. The leaf can sit far from the output's loads: 120 um east of them at
# four lanes, where sign-off read 335 ps at the second flop's output, and
# 73 to 91 um at two lanes at 82c695d, where it read 349 ps at two of the
# loads. The output gets a BUFx4 beside the flop.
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

set sync_buffer BUFx4_ASAP7_75t_R
set units [$block getDbUnitsPerMicron]
set output [[$out findITerm QN] getNet]
set loads {}
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -buffer_cell $sync_buffer -net [sta::find_net [$output getName]] -load_pins $loads \
  -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
  -buffer_name eco_sync_buffer
set buffer [inserted_driver [lindex $loads 0]]
lappend changed_insts $buffer
utl::info FLW 96 "[$buffer getName] ($sync_buffer) drives [llength $loads] loads of [$output getName]"

# The flops' reset pins then sit as far from rst_qtr_n's port buffer,
# where sign-off read 347 ps at SS, so they get the same buffer beside them
# and another halfway to the port buffer. Placement may already have split
# the reset net between the two flops, so each net gets its own pair.
set reset_pins [dict create]
foreach flop [list $meta $out] {
  dict lappend reset_pins [[$flop findITerm RESETN] getNet] [sta::find_pin [$flop getName]/RESETN]
}
dict for {reset_net pins} $reset_pins {
  set driver [$reset_net getFirstOutput]
  if {$driver eq "NULL"} { utl::error FLW 133 "[$reset_net getName] has no driving cell" }
  lassign [$driver getAvgXY] - dx dy
  insert_buffer -buffer_cell $sync_buffer -net [sta::find_net [$reset_net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name eco_reset_near
  set near [inserted_driver [lindex $pins 0]]
  set pin [sta::find_pin [$near getName]/A]
  insert_buffer -buffer_cell $sync_buffer -net [sta::find_net [$reset_net getName]] -load_pins [list $pin] \
    -location [list [expr {($x + $dx) / 2.0 / $units}] [expr {($y + $dy) / 2.0 / $units}]] -buffer_name eco_reset_middle
  set middle [inserted_driver $pin]
  lappend changed_insts $near $middle
  utl::info FLW 134 "[$near getName] and [$middle getName] on [$reset_net getName] to [llength $pins] of the synchronizer's reset pins"
}

# Record-left flop
# out_left has had no reset since REC_COUNT's repair, and the placer put it
# 47 um (two lanes) and 80 um (four lanes) west of its clk_qtr leaf, towards
# the collector register that reads it. At four lanes its clock pin read
# 62.3 ps at TT (limit 60), and flat timing read 108.1 ps of skew into that
# register (limit 80). It moves beside its leaf. Its output then crosses to
# the collector, where a hold buffer ahead of the loads keeps shift hold:
# scan_clk reaches the collector's leaf some 110 ps after the flop's, and
# sign-off read -12.2 ps at FF there at two lanes before the move. The
# crossing has over 400 ps of setup to spare at SS. A scan link from the flop
# stays on its output.
set flop [beside_leaf {u_dec_out.out_left$_DFF_P_}]
set output [[$flop findITerm QN] getNet]
set loads {}
set xs {}
set ys {}
foreach iterm [$output getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
  lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lassign [$iterm getAvgXY] - x y
  lappend xs $x
  lappend ys $y
}
if {![llength $loads]} { utl::error FLW 125 "out_left drives no load" }
set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
insert_buffer -buffer_cell HB3xp67_ASAP7_75t_R -net [sta::find_net [$output getName]] -load_pins $loads \
  -location [list $x $y] -buffer_name eco_left_hold
set buffer [inserted_driver [lindex $loads 0]]
lappend changed_insts $buffer
utl::info FLW 126 "[$buffer getName] ahead of [llength $loads] loads of out_left"

# Test-mode tree
# test_mode runs from its port buffer to the three clock muxes and to all
# four engines along the west edge, some 135 um of wire. At four lanes
# sign-off read 338 ps of slew at SS at the muxes and up to 472 ps at the
# engines' pins, with the port buffer at its strongest drive. Each engine's
# pin gets a buffer beside it, and one beside the muxes takes them and every
# engine buffer but the one nearest the port. The mux cells are dont_touch,
# which insert_buffer refuses in a load (RSZ-3006), so that is lifted for the
# insertion and set again.
set port_buffer [$block findInst port_buffer_test_mode]
if {$port_buffer eq "NULL"} { utl::error FLW 127 "no port_buffer_test_mode" }
set net [[$port_buffer findITerm Y] getNet]
lassign [[$port_buffer findITerm Y] getAvgXY] - px py
set engine_pins {}
set mux_pins {}
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] - x y
  if {[[$inst getMaster] isBlock]} {
    lappend engine_pins [list [expr {abs($x - $px) + abs($y - $py)}] $x $y $iterm]
  } elseif {[$inst isDoNotTouch]} {
    lappend mux_pins [list $x $y $iterm]
  }
}
if {[llength $engine_pins] != 4 || ![llength $mux_pins]} {
  utl::error FLW 128 "test_mode reaches [llength $engine_pins] engines and [llength $mux_pins] clock mux pins"
}

set hub_loads {}
foreach entry [lsort -real -index 0 $engine_pins] {
  lassign $entry distance x y iterm
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set name eco_test_mode_[[$iterm getInst] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net [$net getName]] -load_pins [list $pin] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $name
  set buffer [inserted_driver $pin]
  lappend changed_insts $buffer
  if {$distance != [lindex [lsort -real -index 0 $engine_pins] 0 0]} {
    lappend hub_loads [sta::find_pin [$buffer getName]/A]
  }
}

set mux_cells {}
set xs {}
set ys {}
foreach entry $mux_pins {
  lassign $entry x y iterm
  lappend xs $x
  lappend ys $y
  lappend hub_loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[lsearch -exact $mux_cells [$iterm getInst]] < 0} { lappend mux_cells [$iterm getInst] }
}
foreach cell $mux_cells { $cell setDoNotTouch 0 }
set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [sta::find_net [$net getName]] -load_pins $hub_loads \
  -location [list $x $y] -buffer_name eco_test_mode_hub
set buffer [inserted_driver [lindex $hub_loads end]]
lappend changed_insts $buffer
foreach cell $mux_cells { $cell setDoNotTouch 1 }
utl::info FLW 129 "test_mode: four engine buffers, and [$buffer getName] for [llength $mux_pins] mux pins and three of them"

# Engine record-valid outputs
# Each engine's rec_valid selects in the collector's record logic, some 42 fF
# of wire and gates. Flat timing read -42.8 ps at SS from engine 0's rec_valid
# into the collector FIFO, with 281 ps of slew out of the engine's output
# BUFx2, while the top timed with the engine's view read +141.7 ps. A BUFx12f
# beside each engine's pin takes the loads, so the engine drives a stub.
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

# Func hold at the fast corner
# The cells were chosen in a session with the fast corner alone
# (eco_hold.tcl). Each goes beside its endpoint's cell, or outside the halo
# of its macro, unless setup there has less than TOP_ECO_HOLD_SETUP at SS.
if {![file readable $::env(ECO_SPEF).hold]} { utl::error FLW 153 "no hold list $::env(ECO_SPEF).hold" }
set file [open $::env(ECO_SPEF).hold]
set hold_lines [split [string trim [read $file]] "\n"]
close $file
set hold_setup $::env(TOP_ECO_HOLD_SETUP)
source $::env(FLOW_DIR)/scripts/eco_site.tcl
set hold_cells 0
foreach line $hold_lines {
  if {$line eq ""} continue
  if {[llength $line] != 4} { utl::error FLW 154 "unread hold list line: $line" }
  lassign $line name master before after
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 155 "no pin $name" }
  set setup [get_property $pin slack_max]
  if {$setup < $hold_setup} {
    utl::warn FLW 156 [format "%s: hold %.1f ps at FF left, setup %.1f ps at SS" $name $before $setup]
    continue
  }
  insert_buffer -buffer_cell $master -load_pins [list $pin] -location [eco_site $pin] -buffer_name eco_hold_$hold_cells
  set buffer [inserted_driver $pin]
  lappend changed_insts $buffer
  utl::info FLW 157 [format "hold: %s %s ahead of %s, %.1f -> %.1f ps at FF, setup %.1f -> %.1f ps at SS" \
    [$buffer getName] $master $name $before $after $setup [get_property $pin slack_max]]
  incr hold_cells
}
utl::info FLW 158 "$hold_cells delay cells for func hold at the fast corner"

global_connect

# Setup on the extracted wires
# The logic cells of each path under 10 ps go from RVT or LVT to SLVT. The
# flavors share footprint and pins, so the wires stay. Hold delay cells keep
# their flavor. At four lanes at 231e94b two paths from u_cand_rx.in_ready
# into the distributor missed setup at SS by 0.8 ps in sign-off. The same
# swap on that routed top, read with sign-off's SS parasitics, put 19 cells
# into SLVT and left the worst setup path at +31.5 ps. The swap comes ahead
# of the slew sizing, so that the sizing judges the cells that stay.
set setup_margin 10
set swapped 0
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|HB)} $master] || ![regexp {_75t_[RL]$} $master]} continue
    set faster [get_lib_cells -quiet */[regsub {_75t_[RL]$} $master _75t_SL]]
    if {![llength $faster]} continue
    replace_cell $inst [lindex $faster 0]
    utl::info FLW 145 "setup: [get_full_name $inst] $master -> [get_property [lindex $faster 0] name]"
    incr swapped
  }
}
utl::info FLW 146 "$swapped cells to SLVT on paths under $setup_margin ps"
report_worst_slack -max

# Slew
# Sign-off read four pins up to 7% over Liberty's slew limit at SS, the worst
# an INVx2 driving an engine read-data bit to all four engines (42 fF, 341
# ps), on wires that an estimate from placement puts at 208 ps; repair_design
# on that estimate left them. Here they are sized on the extracted wires,
# the engines' input pins included.
source $::env(FLOW_DIR)/scripts/slew_sizing.tcl

# Split loads
# Where TOP_SPLIT_BUFFER names a cell (flow/scripts/slew_split.tcl).
if {[env_var_exists_and_non_empty TOP_SPLIT_BUFFER]} {
  set split_buffer $::env(TOP_SPLIT_BUFFER)
  source $::env(FLOW_DIR)/scripts/slew_split.tcl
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
