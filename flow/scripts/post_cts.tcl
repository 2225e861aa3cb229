# After the clock tree: SRAM clocks, constraints again, then timing repair
set block [ord::get_db_block]

# SRAM clock pins onto the register tree
# An SRAM clock pin loads like some thirty flops, so a leaf that took it too
# would run late. Each SRAM gets a buffer of its own instead, a copy of the
# nearest leaf buffer of its former clock net and fed from the same parent,
# so that it is clocked with the registers around it.
if {[info exists ::sram_clock_pins]} {
  set dbu [$block getDbUnitsPerMicron]
  set sram_pins {}
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root_name
    dict lappend sram_pins $inst_name [list $pin_name $root_name]
  }

  dict for {inst_name pins} $sram_pins {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] pin_name root_name
    lassign [[$inst findITerm $pin_name] getAvgXY] - pin_x pin_y

    # Nearest leaf buffer
    set leaf ""
    set leaf_distance 0
    foreach {sink_name sink_pin} [dict get $::sram_clock_sinks $root_name] {
      set net [[[$block findInst $sink_name] findITerm $sink_pin] getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] - x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf [$driver getInst]
        set leaf_distance $distance
      }
    }
    if {$leaf eq ""} { utl::error FLW 41 "no leaf of $root_name near $inst_name" }

    # Own buffer, fed like the leaf: each input pin on the leaf's net of
    # that pin, so that a leaf clock gate is copied with its enables
    # A clock gate as the leaf is copied in SRAM_GATE_CELL where that is set:
    # two SRAM clock pins load it like some sixty flops.
    set name [string map {. _} $inst_name]
    set copy_master [$leaf getMaster]
    if {[string match ICG* [$copy_master getName]] && [info exists ::env(SRAM_GATE_CELL)]} {
      set copy_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
    }
    set buffer [odb::dbInst_create $block $copy_master clkbuf_sram_$name]
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach pin $pins {
      [$inst findITerm [lindex $pin 0]] connect $net
    }
    utl::info FLW 42 [format "%s clocked by %s, beside leaf %s (%.1f um)" $inst_name [$buffer getName] \
      [$leaf getName] [expr {$leaf_distance / double($dbu)}]]
  }
  global_connect
}

# Constraints
# The port budgets count from the mean clock arrival at the port registers,
# which exists only now, so the SDC is read again with the tree marked built.
# ORFS has dropped SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
