# carpo_md, after the clock tree: SRAM and divider clocks, balance, repair
set block [ord::get_db_block]
source $::env(FLOW_DIR)/carpo_md/clock_floor.tcl
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst_name} {
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  utl::error FLW 60 "$inst_name drives no net"
}

# Nearest leaf
# A copy of the leaf buffer nearest to (x, y) among the drivers of the given
# sinks, fed from that leaf's parent and placed next to it.
proc copy_nearest_leaf {sinks x y name} {
  set block [ord::get_db_block]
  set leaf ""
  set leaf_distance 0
  foreach {sink_name sink_pin} $sinks {
    set net [[[$block findInst $sink_name] findITerm $sink_pin] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] - leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf [$driver getInst]
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} { utl::error FLW 61 "no leaf for $name" }
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_$name]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  utl::info FLW 62 [format "%s beside leaf %s (%.1f um)" [$buffer getName] [$leaf getName] \
    [expr {$leaf_distance / double([$block getDbUnitsPerMicron])}]]
  return $net
}

# SRAM clock pins onto the register tree
# An SRAM clock pin loads like some thirty flops, so each SRAM gets a leaf
# buffer of its own.
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend sram_pins $inst_name [list $pin_name $root_name]
}
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name root_name
  lassign [[$inst findITerm $pin_name] getAvgXY] - pin_x pin_y
  set net [copy_nearest_leaf [dict get $::sram_clock_sinks $root_name] $pin_x $pin_y sram_[string map {. _} $inst_name]]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
}

# Forwarded clock onto the clk_qtr tree
set port_box [$::forwarded_port getBBox]
set net [copy_nearest_leaf $::forwarded_sinks [$port_box xCenter] [$port_box yCenter] forwarded_clk_qtr_out]
$::forwarded_port connect $net

# Divider flops ahead of the root
# The divided clocks start behind the divider flops, and clk_qtr's registers
# in the east strip reached 411 ps at SS with the flops on the root buffer,
# near the 420 ps limit. The flops take clk_core from the mux output instead,
# one buffer earlier.
set root_net [output_net clkbuf_root_core]
set core_root [$block findInst clkbuf_root_core]
set mux_net [[$core_root findITerm A] getNet]
foreach inst [$block getInsts] {
  if {![string match {u_clocks.div_half*} [$inst getName]] &&
      ![string match {u_clocks.div_qtr*} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $mux_net
  utl::info FLW 63 "[$inst getName] clocked from [$mux_net getName]"
}

# Engine trunk
# One buffer for the two southern engines and one for the two northern ones,
# each at the west edge between its pair's clock pins. Each engine adds some
# 230 ps of its own insertion at the slow corner, so the trunk takes the clock
# from the mux through a root buffer of its own, one stage ahead of the
# heavily loaded core root.
set engine_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT_CELL)] clkbuf_root_engine]
lassign [$core_root getLocation] root_x root_y
$engine_root setLocation $root_x [expr {$root_y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
$engine_root setPlacementStatus PLACED
set engine_root_net [odb::dbNet_create $block clknet_root_engine]
$engine_root_net setSigType CLOCK
[$engine_root findITerm A] connect $mux_net
[$engine_root findITerm Y] connect $engine_root_net
set engine_pins {}
foreach entry $::engine_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] - x y
  lappend engine_pins [list $y $x $iterm]
}
set engine_pins [lsort -real -index 0 $engine_pins]
set half [expr {[llength $engine_pins] / 2}]
foreach side {south north} pins [list [lrange $engine_pins 0 [expr {$half - 1}]] [lrange $engine_pins $half end]] {
  set y 0
  set x 0
  foreach pin $pins {
    set y [expr {$y + [lindex $pin 0]}]
    set x [expr {max($x, [lindex $pin 1])}]
  }
  set y [expr {$y / [llength $pins]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT_CELL)] clkbuf_engine_$side]
  $buffer setLocation [expr {int($x - 3 * $dbu)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_engine_$side]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $engine_root_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins { [lindex $pin 2] connect $net }
  utl::info FLW 66 "[llength $pins] engine clock pins on [$buffer getName]"
}
global_connect


# Port buffers
# The chains are stitched after the flow has buffered the ports, and
# buffer_ports skips scan_clk, which func holds by case analysis. So each
# signal port whose net meets anything but a buffer gets a BUFx4 of its own,
# placed at its pin. insert_buffer takes no port as a load, hence odb calls.
set core_box [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk_core"} continue
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} { set logic 1 }
  }
  if {!$logic} continue
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] port_buffer_$name]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core_box xMin]), [$core_box xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core_box yMin]), [$core_box yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block port_net_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  utl::info FLW 67 "[$bterm getName] on [$buffer getName]"
}
global_connect

foreach pattern $::env(KEEP_CELLS) {
  foreach cell [get_cells -quiet $pattern] { set_dont_touch $cell }
}

# Constraints
# The port budgets count from the mean clock arrival at the port registers,
# which exists only now, so the SDC is read again with the tree marked built.
# ORFS has dropped SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency per domain
# Means over the registers of each clock at each corner, in ps.
proc domain_latency {} {
  set found {}
  foreach clock {clk_core clk_half clk_qtr} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {corner mean} $means {
      set low 1.0
      set high 0.0
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set time [dict get $corners $corner]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
      dict set found $clock $corner [list [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}]]
    }
  }
  return $found
}

proc report_latency {label latency} {
  dict for {clock corners} $latency {
    dict for {corner times} $corners {
      utl::info FLW 64 [format "%s %s %s latency min %.0f mean %.0f max %.0f ps" $label $clock $corner {*}$times]
    }
  }
}

# Balance the divided trees against clk_core
# The divided trees start a divider delay behind clk_core, and clk_core can
# take TOP_CLOCK_CORE_DELAY buffers at its root, below the divider flops, to
# close that gap. Its latest registers sit in the east strip, behind the
# trunk through the channel, as do those of clk_qtr that they talk to, so the
# crossings there see little skew without a delay, and one BUFx4 took those
# registers from 322 to 373 ps at SS, over the 350 ps limit.
report_latency "tree" [domain_latency]
set keep [list {u_clocks.div_half$_DFF_P_} {u_clocks.div_qtr$_DFF_P_}]
set net $root_net
for {set count 0} {$count < $::env(TOP_CLOCK_CORE_DELAY)} {incr count} {
  set net [delay_root $net $::env(TOP_CLOCK_DELAY_CELL) clkdelay_core_$count $keep]
  set keep {}
}

# Engine clock pins later
# The engine clocks its registers through clock gates at its leaves, so its
# sinks sit 105 to 166 ps behind its clock pin at SS (routed engine), some
# 50 ps nearer than with one gate at its root, and at the tree the engines'
# pins came at 108 to 115 ps, which put their gates 80 ps ahead of the
# top's floored registers. Each side's engine net takes the cells of
# TOP_CLOCK_ENGINE_DELAY in turn behind its buffer; the last one drives the
# two engine clock pins.
foreach side {south north} {
  set net [output_net clkbuf_engine_$side]
  set count 0
  foreach cell $::env(TOP_CLOCK_ENGINE_DELAY) {
    set net [delay_root $net $cell clkdelay_engine_${side}_$count]
    incr count
  }
}
global_connect
estimate_parasitics -placement
report_latency "balanced" [domain_latency]
foreach entry $::engine_clock_pins {
  report_checks -unconstrained -to [join $entry /] -fields {slew cap} -digits 1
}

# Floor of the core tree
# Flat timing of the first routed top showed the core tree's early leaves
# (the arbiter's and collector's registers at 227 ps at SS) some 120 ps ahead
# of the clk_qtr registers they talk to and of the engines' own registers.
# Every core leaf whose registers or SRAM clock pins sit more than
# TOP_CLOCK_FLOOR_SLACK under the floor, TOP_CLOCK_QTR_LEAD ahead of
# clk_qtr's mean, gets a buffer in front of them, in rounds, which leaves the
# latest leaves as they are. The divider's count and hold flops and the SRAMs'
# own leaves are raised too: left out, the snapshot SRAM (239 ps) and
# div_hold (246 ps) stayed 107 ps ahead of the engines' context SRAMs. Leaves
# a few ps under the floor are raised as well: the collector's hand-off
# flags, 6 ps under it, stayed at 288 ps and came out of routing 92.7 ps ahead
# of the clk_qtr registers they talk to (run record "clk_core sink spread",
# attempt 1). The engines' registers now sit 116 to 167 ps behind their
# clock pins at SS, some 50 ps less than with a gate at their root, so the
# floor is 70 ps under clk_qtr's mean, not 60.
set qtr_mean [lindex [dict get [domain_latency] clk_qtr slow] 1]
set floor [expr {$qtr_mean - $::env(TOP_CLOCK_QTR_LEAD)}]
utl::info FLW 68 [format "core leaves raised to %.0f ps at SS, clk_qtr mean %.0f ps" $floor $qtr_mean]
for {set round 0} {$round < 4} {incr round} {
  set raised 0
  dict for {net_name times} [core_leaves] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    set gap [expr {$floor - $mean}]
    if {$gap < $::env(TOP_CLOCK_FLOOR_SLACK)} continue
    raise_leaf [$block findNet $net_name] clkfloor_${round}_$raised $gap
    incr raised
  }
  global_connect
  estimate_parasitics -placement
  utl::info FLW 69 "round $round: $raised core leaves delayed"
  if {$raised == 0} break
}
report_latency "floored" [domain_latency]
detailed_placement

# Repair
protect_divider_nets
global_connect
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_latency "repaired" [domain_latency]
