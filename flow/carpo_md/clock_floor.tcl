# Clock delays of the top's tree, shared by the tree step and the ECO

# Delay at a tree root
# A buffer between the root net's driver and every load but those listed.
proc delay_root {net master_name name {keep {}}} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $keep} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { $bterm disconnect; $bterm connect $delayed }
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $delayed }
  }
  return $delayed
}

proc divider_flop {name} {
  return [regexp {^u_clocks\.div_(half|qtr)\$} $name]
}

proc core_leaves {{corner slow}} {
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $::env(ENGINE_NAME)] clk_core] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || $iterm eq ""} { utl::error FLW 70 "no instance pin for [sta::get_full_name $pin]" }
    if {[divider_flop [[$iterm getInst] getName]]} continue
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [dict get $corners $corner]
  }
  return $leaves
}

# Tree cells, clock gates and the divider flops on a leaf stay where they
# are; registers and SRAM clock pins move behind the delay.
proc tree_loads {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]] || [divider_flop [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# A leaf raised by a gap (ps at SS) gets a tree buffer that drives its
# registers, behind a hold buffer sized to the rest of the gap (about 25, 38,
# 53 and 70 ps at SS for HB1 to HB4).
proc raise_leaf {net name gap} {
  set keep [tree_loads $net]
  delay_root $net $::env(CTS_BUF_LIST) $name $keep
  set delay ""
  foreach {least master} {15 HB1xp67_ASAP7_75t_R 32 HB2xp67_ASAP7_75t_R 46 HB3xp67_ASAP7_75t_R 62 HB4xp67_ASAP7_75t_R} {
    if {$gap - 12 >= $least} { set delay $master }
  }
  if {$delay ne ""} { delay_root $net $delay ${name}_delay $keep }
}

# Leaves more than slack under the floor, TOP_CLOCK_QTR_LEAD ahead of
# clk_qtr's mean at SS, with their gaps in ps
proc leaves_under_floor {slack} {
  lassign [::clock_arrival::measure clk_qtr] - - qtr_means
  set floor [expr {[dict get $qtr_means slow] * 1e12 - $::env(TOP_CLOCK_QTR_LEAD)}]
  utl::info FLW 132 [format "core floor %.1f ps at SS" $floor]
  set found {}
  dict for {net_name times} [core_leaves slow] {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    set gap [expr {$floor - $mean}]
    if {$gap < $slack} continue
    dict set found $net_name $gap
    utl::info FLW 130 [format "core floor: %s from %.1f ps, %.1f ps under it" $net_name $mean $gap]
  }
  return $found
}

# Divider outputs out of repair
# Each divider flop's output net, and the inverter's net behind it, carry
# both the divided clock's root (up to the kept clock buffer) and data into
# the phase flops and launch enables on raised core leaves. Hold repair of
# that data buffered the divider's own output net and so delayed clk_half
# and clk_qtr by 200 to 445 ps at SS (run record "Latency at picture edges
# and row starts", section Layout). With those nets dont_touch alone, repair
# put the delay next to the capturing registers instead, on logic that the
# count flops' setup paths share, and the four-lane top then missed setup by
# 55 ps at SS (run record "Divider outputs out of hold repair"). So the data
# loads of each such net move behind a chain of TOP_DIVIDER_DATA_DELAY cells
# of their own, which makes up the divider flops' lead over the raised
# leaves on a branch that no other path uses, and the nets that remain are
# marked dont_touch in the database for the tree step, the hold sessions and
# the ECO.
proc protect_divider_nets {} {
  set block [ord::get_db_block]
  set protected 0
  set seen {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![divider_flop [$inst getName]]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1

      # Clock path and data loads
      set data {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match divider_data_* [$load getName]] || [$load isDoNotTouch]} continue
        if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        } else {
          lappend data $iterm
        }
      }

      # Delay chain for the data loads
      if {[llength $data]} {
        set location [[[$net getFirstOutput] getInst] getLocation]
        set input $net
        set index 0
        foreach master_name $::env(TOP_DIVIDER_DATA_DELAY) {
          set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] divider_data_${chains}_$index]
          $cell setLocation {*}$location
          $cell setPlacementStatus PLACED
          set output [odb::dbNet_create $block divider_data_${chains}_${index}_net]
          foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $input }
            if {[$iterm isOutputSignal]} { $iterm connect $output }
          }
          set input $output
          incr index
        }
        foreach iterm $data {
          $iterm disconnect
          $iterm connect $input
        }
        utl::info FLW 138 "[llength $data] data loads of [$net getName] behind [llength $::env(TOP_DIVIDER_DATA_DELAY)] delay cells"
        incr chains
      }

      $net setDoNotTouch 1
      incr protected
      utl::info FLW 136 "[$net getName] from [$inst getName] is dont_touch"
    }
  }
  if {$protected == 0} { utl::error FLW 137 "no divider output net found" }
  return $protected
}
