# md_engine ECO on the routed database: clock gate balance where the part asks for it, setup, slew drivers and scan-out buffers
source $::env(SCRIPTS_DIR)/load.tcl
# The back end repairs at the slow and fast corners. The ECO judges slew at
# the corners of ENGINE_ECO_CORNERS where that is set: at four lanes one
# net's loads read 326.1 ps at TT and 355.7 ps at FF in sign-off, while SS
# read 314.1 ps, under the 320 ps limit.
if {[env_var_exists_and_non_empty ENGINE_ECO_CORNERS]} { set ::env(CORNERS) $::env(ENGINE_ECO_CORNERS) }
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(ECO_SOURCE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
# Extracted from the routed engine in a session of its own (eco_parasitics.tcl),
# with the kit's one set of rules for both corners. An estimate from placement
# leaves insert_buffer with an inconsistent parasitics state (EST-0104).
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_SPEF) }

proc report_state {stage} {
  puts "ECO $stage"
  foreach corner $::env(CORNERS) {
    puts "ECO $stage, corner $corner"
    report_check_types -max_slew -max_capacitance -violators -corner $corner
  }
  report_worst_slack -max
  report_worst_slack -min
}

report_state before

# Incremental round
set block [ord::get_db_block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Clock gate balance, where the part asks for it
set ::balance_nets {}
if {[env_var_exists_and_non_empty ENGINE_GATE_BALANCE]} {
  source $::env(FLOW_DIR)/md_engine/gate_balance.tcl
}

# Slew and setup repair on the extracted wires (see Slew below)
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
repair_design -slew_margin 5
repair_timing -setup -setup_margin 5
# A margin of 5 ps left two scan inputs at -1.9 ps at FF after routing at
# four lanes.
if {[llength $::balance_nets]} {
  repair_timing -hold -hold_margin 10
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set changed_insts {}
proc unlock {name} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  lappend ::changed_insts $inst
}

# Slew and setup
# Repair after global routing aims under Liberty's limit and at a positive
# slack, but some pins still come out of extraction a few percent over the
# limit, and setup at SS within a few ps either side of zero (+5.3 and then
# -5.2 ps before this ECO for two trees that differed only in the buffering
# of the clock gates' test enable); which pins and paths moves with every
# change upstream. repair_design and repair_timing run in this session,
# which has read the extracted wires (ECO_SPEF), before the cells are locked;
# repair_design warns that it has no estimated parasitics (EST-0027) and
# uses wire load models where it needs an estimate, and sign-off judges the
# result. Every cell that they
# added or resized is let move here.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    unlock $name
    puts "ECO slew [$inst getName] ([[$inst getMaster] getName])"
  }
}

# Hold buffers and SLVT on paths under the setup margin
# Sign-off's extraction read up to 14 ps less setup slack than this
# session's (69d5f2c: -0.7 ps on a port path, and -13.7 ps at four lanes
# through a hold buffer that the tree's hold repair had placed). Each delay
# cell on a path under the margin steps down to the smallest cell that keeps
# hold at its output over ENGINE_ECO_HOLD_MARGIN. Then the path's logic cells
# go from RVT or LVT to SLVT, which share footprint and pins, so the wires
# stay.
set setup_margin $::env(ENGINE_ECO_SETUP_MARGIN)
set hold_margin $::env(ENGINE_ECO_HOLD_MARGIN)
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set stepped 0
set swapped 0
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 400 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    set position [lsearch -exact $delay_cells $master]
    if {$position > 0} {
      set kept $master
      for {set smaller [expr {$position - 1}]} {$smaller >= 0} {incr smaller -1} {
        replace_cell $inst [lindex $delay_cells $smaller]
        if {[get_property $pin slack_min] < $hold_margin} break
        set kept [lindex $delay_cells $smaller]
      }
      replace_cell $inst $kept
      if {$kept ne $master} {
        unlock [get_full_name $inst]
        utl::info FLW 160 "setup: [get_full_name $inst] $master -> $kept"
        incr stepped
      }
      continue
    }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC|HB)} $master] || ![regexp {_75t_[RL]$} $master]} continue
    set faster [get_lib_cells -quiet */[regsub {_75t_[RL]$} $master _75t_SL]]
    if {![llength $faster]} continue
    replace_cell $inst [lindex $faster 0]
    unlock [get_full_name $inst]
    utl::info FLW 161 "setup: [get_full_name $inst] $master -> [get_property [lindex $faster 0] name]"
    incr swapped
  }
}
utl::info FLW 162 "$stepped delay cells stepped down and $swapped cells to SLVT on paths under $setup_margin ps"
report_worst_slack -max
report_worst_slack -min

# Drivers over the limit on extracted wires
# repair_design estimates the nets it repairs with wire load models, so a
# long net can stay over the limit. A BUFx5 driving 14 loads 100 um away read
# 328 ps at SS in sign-off.
source $::env(FLOW_DIR)/scripts/slew_sizing.tcl
if {[env_var_exists_and_non_empty ENGINE_SPLIT_BUFFER]} {
  set split_buffer $::env(ENGINE_SPLIT_BUFFER)
  source $::env(FLOW_DIR)/scripts/slew_split.tcl
}

# Scan-out port buffers
# A chain whose output port shares its net with logic (the last flop also
# feeds logic) gets a buffer of its own next to the pin. That is chains 0 and
# 2 of the released engine and chain 1 at four lanes. insert_buffer takes no
# port as a load, so the port is moved to a new net by hand.
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach chain {0 1 2 3} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set flop_net [$port getNet]
  set shared 0
  foreach iterm [$flop_net getITerms] {
    if {![string match BUFx* [[[$iterm getInst] getMaster] getName]]} { set shared 1 }
  }
  if {!$shared} continue

  # A net that keeps the port's name would be written as the port itself.
  if {[$flop_net getName] eq [$port getName]} {
    $flop_net rename scan_out_flop_$chain
  }
  set port_net [odb::dbNet_create $block scan_out_net_$chain]
  $port disconnect
  $port connect $port_net

  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $flop_net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend changed_insts $buffer
  puts "ECO scan-out buffer on chain $chain"
}

# Scan-in port buffers
# The flow buffers no scan input, and a chain's head gets a buffer only where
# hold repair puts one. At four lanes scan_in[1] met its first flop bare. Each
# scan input whose net meets anything but a buffer gets one beside its pin.
foreach chain {0 1 2 3} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match BUFx* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} continue
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  insert_buffer -buffer_cell [$port_buffer getName] -net [sta::find_net [$net getName]] -load_pins $loads \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name scan_in_buffer_$chain
  set buffer [[[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput] getInst]
  lappend changed_insts $buffer
  puts "ECO scan-in buffer on chain $chain"
}

foreach inst $changed_insts {
  if {$inst eq "NULL"} {
    error "an ECO cell is missing"
  }
}

# Placement
# Only the new and resized cells move. Everything else stays LOCKED through
# legalisation, which keeps the [frozen] placement of the start intact.
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Changed nets lose their wires
set changed_nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}
foreach net $::balance_nets {
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO net [$net getName]"
}
global_route -end_incremental

report_state placed

source $::env(FLOW_DIR)/scripts/eco_route.tcl

# Strap ends over their vias
# strap_ends.tcl pulls the M6 straps 0.3 um back from the core edges, but
# the VIA56 of an M5 strap that close to an edge keeps its M6 enclosure
# there. With the strip of 164 rows the top VSS strap ends at 0.408 um over
# such a via whose enclosure starts at 0.356 um, and sign-off's deck read
# the joined shape as a bent M6 wire (M6.AUX.3, layout of db7b540). Each
# strap end moves out over the enclosures of its vias.
set moved 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set straps {}
    set enclosures {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$box getViaXY] vx vy
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
          lappend enclosures [list [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
            [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps $box
      }
    }
    foreach box $straps {
      set x1 [$box xMin]
      set x2 [$box xMax]
      foreach enclosure $enclosures {
        lassign $enclosure ex1 ey1 ex2 ey2
        if {$ey2 <= [$box yMin] || $ey1 >= [$box yMax] || $ex2 < $x1 || $ex1 > $x2} continue
        set x1 [expr {min($x1, $ex1)}]
        set x2 [expr {max($x2, $ex2)}]
      }
      if {$x1 == [$box xMin] && $x2 == [$box xMax]} continue
      odb::dbSBox_create $swire [$box getTechLayer] $x1 [$box yMin] $x2 [$box yMax] [$box getWireShapeType] [$box getDirection]
      odb::dbSBox_destroy $box
      incr moved
    }
  }
}
utl::info FLW 163 "$moved M6 strap ends moved out over their vias"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Views
orfs_write_db $results/6_final.odb
file copy -force $source/6_final.sdc $results/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
