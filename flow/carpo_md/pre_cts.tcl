# carpo_md, before the clock tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The tree is routed on M5 and above (19 ohm/um), not at the platform's
# 51 ohm/um, so the builder would add levels it doesn't need.
set_wire_rc -clock -layer M5

# Clock wrapper cells
# The builder must be free to buffer between a divider's clock buffer and its
# mux, so the cells kept since synthesis are released for the tree alone.
foreach pattern $::env(KEEP_CELLS) {
  foreach cell [get_cells -quiet $pattern] { unset_dont_touch $cell }
}

# Root buffers
# The clock muxes are AO22x2 cells, too weak for a tree, so each gets one
# strong buffer next to it that takes every load. The core root also feeds
# the divider and the engines.
proc root_buffer {mux_name name} {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  lassign [$mux getLocation] x y
  set mux_net [[$mux findITerm Y] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_CLOCK_ROOT_CELL)] $name]
  $buffer setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set loads {}
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm Y] connect $net
  return $net
}
set root_mux [$block findInst u_clocks.u_core_clock_mux.u_cell]
lassign [$root_mux getLocation] mux_x mux_y
root_buffer u_clocks.u_core_clock_mux.u_cell clkbuf_root_core
root_buffer u_clocks.u_half_clock_mux.u_cell clkbuf_root_half
set qtr_net [root_buffer u_clocks.u_qtr_clock_mux.u_cell clkbuf_root_qtr]
global_connect

# Forwarded clock
# clk_qtr_out leaves at the east edge next to the decision outputs, so it is
# taken off the tree here and fed from a leaf of clk_qtr near the port after.
set ::forwarded_port [$block findBTerm clk_qtr_out]
set ::forwarded_sinks {}
foreach sink [$qtr_net getITerms] {
  if {[$sink isInputSignal]} { lappend ::forwarded_sinks [[$sink getInst] getName] [[$sink getMTerm] getName] }
}
set mux_net [$::forwarded_port getNet]
$::forwarded_port disconnect
# The mux output net still bears the port's name, which a written netlist
# would take for the port itself.
$mux_net rename clknet_qtr_mux

# Divider beside the clock port
# The divided trees start behind the divider flops, so these sit next to the
# core root buffer with their clock buffers and muxes, in SLVT and at a stronger
# drive than synthesis chose. They go onto the root net after the tree.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clocks.div_* $name] &&
      ![string match u_clocks.u_half_clock_* $name] &&
      ![string match u_clocks.u_qtr_clock_* $name]} continue
  set x [expr {$mux_x + round((2.0 + 0.8 * ($column / 3)) * $dbu)}]
  set y [expr {$mux_y + ($column % 3 - 1) * $row_height}]
  $inst setLocation $x $y
  incr column
}
utl::info FLW 50 "$column divider cells moved beside the root buffer"
foreach {pattern master} {
  {u_clocks.div_half*} DFFHQNx3_ASAP7_75t_SL
  {u_clocks.div_qtr*} DFFHQNx3_ASAP7_75t_SL
  {u_clocks.u_*_clock_buffer.u_cell} BUFx4_ASAP7_75t_SL
  {u_clocks.u_*_clock_mux.u_cell} AO22x2_ASAP7_75t_SL
} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

# Synthesis put an inverter between each divider flop and its clock buffer.
# It joins the divider cells: left where placement put it, 76 and 84 um away in the
# layout of fe8f242, its two nets added 75 ps to both divided clocks against
# the layout of 83a554e, where it sat 38 um away.
foreach name {u_clocks.u_half_clock_buffer.u_cell u_clocks.u_qtr_clock_buffer.u_cell} {
  set inverter [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
  [$inverter getInst] swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_SL]
  set x [expr {$mux_x + round((2.0 + 0.8 * ($column / 3)) * $dbu)}]
  set y [expr {$mux_y + ($column % 3 - 1) * $row_height}]
  [$inverter getInst] setLocation $x $y
  incr column
}
utl::info FLW 159 "divider inverters moved beside the divider cells"

# The divided clocks' root buffers were made beside their muxes where
# placement had put them, 105 um east in the channel in the layout of
# db7b540, and 22 fF of wire from each mux to its buffer made clk_half 60
# ps later than the layout of 69d5f2c. They follow their muxes.
foreach {mux_name name} {u_clocks.u_half_clock_mux.u_cell clkbuf_root_half u_clocks.u_qtr_clock_mux.u_cell clkbuf_root_qtr} {
  lassign [[$block findInst $mux_name] getLocation] x y
  [$block findInst $name] setLocation [expr {$x + $dbu}] $y
}


# Engine clock pins
# Each engine has about 220 ps of its own insertion at the slow corner, so its
# clock pin must be reached well ahead of the top's registers. The pins come
# off the tree here and get a short trunk of their own from the root after it.
set ::engine_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ENGINE_NAME)} continue
  set iterm [$inst findITerm clk_core]
  lappend ::engine_clock_pins [list [$inst getName] clk_core]
  $iterm disconnect
}
utl::info FLW 52 "[llength $::engine_clock_pins] engine clock pins taken off the tree"

# SRAM clock pins
# Left on the tree, the SRAMs get a macro tree of their own, clocked well
# ahead of the registers that talk to them. Their clock pins come off here,
# with the other sinks of each clock net, and every pin goes onto the nearest
# leaf of its register tree once the tree is built.
set ::sram_clock_pins {}
set ::sram_clock_sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(SRAM_MACROS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    if {![get_property [lindex [get_lib_pins */$master/$name] 0] is_clock]} continue
    lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
    if {![dict exists $::sram_clock_sinks [$net getName]]} {
      set sinks {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getInst] isCore]} {
          lappend sinks [[$sink getInst] getName] [[$sink getMTerm] getName]
        }
      }
      dict set ::sram_clock_sinks [$net getName] $sinks
    }
    $iterm disconnect
  }
}
utl::info FLW 51 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
