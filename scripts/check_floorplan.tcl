# Floorplan and scan targets held against a placed database and the flow's settings
#   CHECK_LEVEL=md_engine|carpo_md CHECK_ODB=placed.odb CHECK_CONFIG=flow/LEVEL/config.mk \
#   [CHECK_ENGINE_ODB=engine.odb] openroad -exit -no_init scripts/check_floorplan.tcl
# The speed grade's levels take the targets of the released level named by
# CHECK_TARGETS, with CHECK_ENGINE as the engine's name.
# Anything that can't be found fails; the exit status counts the failures.

set level $::env(CHECK_LEVEL)
set kind [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : $level}]
set engine_master [expr {[info exists ::env(CHECK_ENGINE)] ? $::env(CHECK_ENGINE) : "md_engine"}]
set failures 0

# A miss listed in signoff/pending as floorplan/LEVEL/ITEM (ITEM may hold *)
# is printed as OPEN and does not fail the check; a listed row that matches
# no miss fails it, so that the list stays true.
set pending {}
set pending_used {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^floorplan/([^/\s]+)/(\S+)\s+(.*)$} $line -> row_level item reason] && $row_level eq $level} {
      dict set pending $item $reason
    }
  }
  close $handle
}

proc pass {name text} { puts [format "PASS %-22s %s" $name $text] }
proc fail {name text} {
  global failures pending pending_used
  foreach {item reason} $pending {
    if {[string match $item $name]} {
      dict set pending_used $item 1
      puts [format "OPEN %-22s %s (listed: %s)" $name $text $reason]
      return
    }
  }
  incr failures
  puts [format "FAIL %-22s %s" $name $text]
}
proc judge {ok name text} { if {$ok} { pass $name $text } else { fail $name $text } }

# Targets
# Utilization is of the core, macros included; the top's counts each engine
# with its own cells and SRAMs (flattened). The engine's chains are full: each
# holds SCAN_MAX_LENGTH flops or one less.
set targets {
  md_engine {
    utilization {0.60 0.72}
    layers {M2 M6}
    supply_layer M6
    full_chains 1
    west {clk_core rst_core_n test_mode scan_en scan_in* scan_out* engine_id* clk_en gate_ok
          wait_go pic_* cfg_* cand_* drop row_* ctu_* snap_* go}
    east {rec_* mem_*}
  }
  carpo_md {
    utilization {0.50 0.58}
    aspect {1.18 1.22}
    layers {M2 M7}
    supply_layer M7
    west {clk_core scan_clk rst_* sync_pulse test_mode scan_* cand_* axi_*}
    east {dec_* clk_qtr_out}
    west_middle {cand_* clk_core}
    east_middle {dec_*}
    west_strip {20 30}
    east_strip {42 60}
    channel {7 10}
  }
}
if {![dict exists $targets $kind]} {
  puts "FAIL level                  no targets for '$kind'"
  exit 1
}
set target [dict get $targets $kind]

# Flow settings
# make reads the level's config.mk as the flow does, with the files it
# includes, and prints each setting with its origin.
set setting_names {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROUTING_LAYER MAX_ROUTING_LAYER
                   SCAN_CHAINS SCAN_MAX_LENGTH SCAN_SKIP SCAN_SYNC_FIRST}
proc read_settings {path names} {
  if {![file readable $path]} {
    puts "FAIL setting                $path not found"
    exit 1
  }
  set printer "settings:\n\t@:"
  foreach name $names { append printer "\$(info $name|\$(origin $name)|\$($name))" }
  if {[catch {exec env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory -s -f $path -f - settings \
                << "$printer\n" 2>@1} output]} {
    puts "FAIL setting                $path not read by make: $output"
    exit 1
  }
  set settings {}
  foreach line [split $output \n] {
    if {[regexp {^(\w+)\|([^|]+)\|(.*)$} $line -> name origin value] && $origin ne "undefined"} {
      dict set settings $name [string trim $value]
    }
  }
  return $settings
}
set settings [read_settings $::env(CHECK_CONFIG) $setting_names]
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail setting "$name is not set in the flow's config"
    return {}
  }
  return [dict get $settings $name]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} { global dbu; return [expr {$value / $dbu}] }
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_TIEHIGH_PHYSICAL}}]
}

# Areas of a block: standard cells and macros, in um2
proc cell_areas {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![is_physical $inst]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fail macros "no macro in the database" }
set engines [lmap inst $macros {expr {[[$inst getMaster] getName] eq $engine_master ? $inst : [continue]}}]
set srams [lmap inst $macros {expr {[[$inst getMaster] getName] ne $engine_master ? $inst : [continue]}}]

# Placement state
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
judge [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lassign [cell_areas $block] cells macro_area
if {$kind eq "carpo_md"} {
  set engine_area 0.0
  if {![info exists ::env(CHECK_ENGINE_ODB)] || ![file exists $::env(CHECK_ENGINE_ODB)]} {
    fail utilization "the engine's database is needed for the flattened figure"
  } else {
    set engine_db [odb::dbDatabase_create]
    odb::read_db $engine_db $::env(CHECK_ENGINE_ODB)
    set engine_area [tcl::mathop::+ {*}[cell_areas [[$engine_db getChip] getBlock]]]
    set engine_master_area [expr {[[[lindex $engines 0] getMaster] getWidth] * [[[lindex $engines 0] getMaster] getHeight] / $dbu / $dbu}]
    set macro_area [expr {$macro_area - [llength $engines] * ($engine_master_area - $engine_area)}]
  }
}
set utilization [expr {($cells + $macro_area) / $core_area}]
lassign [dict get $target utilization] low high
judge [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% of %.0f um2 (target %.0f%% to %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $low}] [expr {100 * $high}]]

if {[dict exists $target aspect]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign [dict get $target aspect] low high
  judge [expr {$aspect >= $low && $aspect <= $high}] aspect [format "width/height %.3f" $aspect]
}

# Keep-outs around macros
# No row and no standard cell may reach into a macro's halo.
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x ne "" && $halo_y ne ""} {
  set reach_x [expr {round($halo_x * $dbu) - 1}]
  set reach_y [expr {round($halo_y * $dbu) - 1}]
  foreach macro $macros {
    set box [$macro getBBox]
    set keepout [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                      [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    set intruders {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [is_physical $inst]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > [lindex $keepout 0] && [$cell xMin] < [lindex $keepout 2] &&
          [$cell yMax] > [lindex $keepout 1] && [$cell yMin] < [lindex $keepout 3]} {
        lappend intruders [$inst getName]
      }
    }
    set rows 0
    foreach row [$block getRows] {
      set span [$row getBBox]
      if {[$span xMax] > [lindex $keepout 0] && [$span xMin] < [lindex $keepout 2] &&
          [$span yMax] > [lindex $keepout 1] && [$span yMin] < [lindex $keepout 3]} {
        incr rows
      }
    }
    judge [expr {[llength $intruders] == 0 && $rows == 0}] halo \
      "[$macro getName]: [llength $intruders] cells and $rows rows inside ${halo_x} x ${halo_y} um [lrange $intruders 0 2]"
  }
}

# Macro orientation
# An SRAM's pins sit on one edge of the macro. That edge must face inwards
# (not onto the core boundary) and the cells wired to the SRAM must lie on
# its side.
foreach sram $srams {
  set box [$sram getBBox]
  set pins_x {}
  set pins_y {}
  set partners_x {}
  set partners_y {}
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lassign [center [$iterm getBBox]] x y
    lappend pins_x $x
    lappend pins_y $y
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $sram || [[$inst getMaster] isBlock]} continue
      lassign [center [$inst getBBox]] x y
      lappend partners_x $x
      lappend partners_y $y
    }
  }
  if {![llength $pins_x] || ![llength $partners_x]} {
    fail orientation "[$sram getName]: no connected pins"
    continue
  }
  set mean_pin_x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x]}]
  set mean_pin_y [expr {[tcl::mathop::+ {*}$pins_y] / [llength $pins_y]}]
  set sides [dict create \
    west [expr {$mean_pin_x - [$box xMin]}] east [expr {[$box xMax] - $mean_pin_x}] \
    south [expr {$mean_pin_y - [$box yMin]}] north [expr {[$box yMax] - $mean_pin_y}]]
  set pin_side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
  set logic_x [expr {[tcl::mathop::+ {*}$partners_x] / [llength $partners_x]}]
  set logic_y [expr {[tcl::mathop::+ {*}$partners_y] / [llength $partners_y]}]
  switch $pin_side {
    west  { set toward [expr {$logic_x < [$box xMin]}]; set boundary [expr {[$box xMin] - [$core xMin]}] }
    east  { set toward [expr {$logic_x > [$box xMax]}]; set boundary [expr {[$core xMax] - [$box xMax]}] }
    south { set toward [expr {$logic_y < [$box yMin]}]; set boundary [expr {[$box yMin] - [$core yMin]}] }
    north { set toward [expr {$logic_y > [$box yMax]}]; set boundary [expr {[$core yMax] - [$box yMax]}] }
  }
  judge [expr {$toward && $boundary > 0}] orientation \
    [format "%s %s: pins face %s, %.1f um from the core edge, logic %s" [$sram getName] [$sram getOrient] \
       $pin_side [um $boundary] [expr {$toward ? "on that side" : "behind the macro"}]]
  if {$kind eq "carpo_md" && [llength $engines]} {
    set engine_east [tcl::mathfunc::max {*}[lmap engine $engines {[$engine getBBox] xMax}]]
    judge [expr {$pin_side eq "west" && [$box xMin] >= $engine_east}] east_strip_sram \
      "[$sram getName] east of the engines, pins towards them"
  }
}

# Pin sides and layers
lassign [dict get $target layers] min_layer max_layer
judge [expr {[setting MIN_ROUTING_LAYER] eq $min_layer && [setting MAX_ROUTING_LAYER] eq $max_layer}] routing_layers \
  "flow routes [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] (target $min_layer to $max_layer)"
set min_level [[$tech findLayer $min_layer] getRoutingLevel]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]

set wrong_side {}
set wrong_layer {}
set unsorted {}
set west_middle {}
set east_middle {}
set die_height [expr {double([$die dy])}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong_side "$name (no pin)"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[$layer getName] ne [dict get $target supply_layer]} { lappend wrong_layer "$name on [$layer getName]" }
    continue
  }
  if {[$layer getRoutingLevel] < $min_level || [$layer getRoutingLevel] > $max_level} {
    lappend wrong_layer "$name on [$layer getName]"
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side other
  }
  set expected [expr {[matches_any $name [dict get $target west]] ? "west" :
                      [matches_any $name [dict get $target east]] ? "east" : ""}]
  if {$expected eq ""} {
    lappend unsorted $name
  } elseif {$side ne $expected} {
    lappend wrong_side "$name on $side"
  }
  set height [expr {([lindex [center $box] 1] - [$die yMin]) / $die_height}]
  foreach edge {west east} {
    if {[dict exists $target ${edge}_middle] && [matches_any $name [dict get $target ${edge}_middle]]} {
      lappend ${edge}_middle $height
    }
  }
}
judge [expr {![llength $unsorted]}] pin_interfaces "[llength $unsorted] ports of no interface [lrange $unsorted 0 4]"
judge [expr {![llength $wrong_side]}] pin_sides "[llength $wrong_side] ports off their edge [lrange $wrong_side 0 4]"
judge [expr {![llength $wrong_layer]}] pin_layers "[llength $wrong_layer] pins outside $min_layer to $max_layer [lrange $wrong_layer 0 4]"
foreach edge {west east} {
  if {![dict exists $target ${edge}_middle]} continue
  set heights [set ${edge}_middle]
  if {![llength $heights]} {
    fail ${edge}_middle "no ports found"
    continue
  }
  set low [tcl::mathfunc::min {*}$heights]
  set high [tcl::mathfunc::max {*}$heights]
  judge [expr {$low > 0.25 && $high < 0.75}] ${edge}_middle \
    [format "between %.0f%% and %.0f%% of the %s edge" [expr {100 * $low}] [expr {100 * $high}] $edge]
}

# Engines, strips and channel
if {$kind eq "carpo_md"} {
  if {[llength $engines] != 4} {
    fail engines "[llength $engines] $engine_master instances"
  } else {
    set by_height [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $engines]
    set boxes [lmap engine $by_height {$engine getBBox}]
    # Stacked on the core edges and on each other, up to the track alignment
    set gaps [list \
      [expr {[[lindex $boxes 0] yMin] - [$core yMin]}] \
      [expr {[[lindex $boxes 1] yMin] - [[lindex $boxes 0] yMax]}] \
      [expr {[[lindex $boxes 3] yMin] - [[lindex $boxes 2] yMax]}] \
      [expr {[$core yMax] - [[lindex $boxes 3] yMax]}]]
    set stacked [expr {[tcl::mathfunc::min {*}$gaps] >= 0 && [um [tcl::mathfunc::max {*}$gaps]] < 0.5}]
    set orients [lmap engine $by_height {$engine getOrient}]
    set names [lmap engine $by_height {$engine getName}]
    set mirrored_west [lmap orient $orients {expr {$orient in {R0 MX} ? [continue] : $orient}}]
    judge [expr {$stacked && ![llength $mirrored_west]}] engine_stack \
      "south to north: [join [lmap n $names o $orients {list $n $o}] {, }]"

    set west_width [um [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - [$core xMin]}]]
    set east_width [um [expr {[$core xMax] - [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]}]]
    lassign [dict get $target west_strip] low high
    judge [expr {$west_width >= $low && $west_width <= $high}] west_strip [format "%.1f um" $west_width]
    lassign [dict get $target east_strip] low high
    judge [expr {$east_width >= $low && $east_width <= $high}] east_strip [format "%.1f um" $east_width]

    set channel_low [[lindex $boxes 1] yMax]
    set channel_high [[lindex $boxes 2] yMin]
    set channel [um [expr {$channel_high - $channel_low}]]
    lassign [dict get $target channel] low high
    set engine_west [[lindex $boxes 1] xMin]
    set engine_east [[lindex $boxes 1] xMax]
    set channel_rows 0
    foreach row [$block getRows] {
      set span [$row getBBox]
      if {[$span yMin] >= $channel_low && [$span yMax] <= $channel_high &&
          [$span xMin] <= $engine_west && [$span xMax] >= $engine_east} {
        incr channel_rows
      }
    }
    judge [expr {$channel >= $low && $channel <= $high && $channel_rows > 0}] channel \
      [format "%.2f um between %s and %s, %d rows across the engines" $channel [lindex $names 1] [lindex $names 2] $channel_rows]
  }
}

# Supply layer
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { dict set grid_layers [[$wire getTechLayer] getName] 1 }
    }
  }
}
judge [dict exists $grid_layers [dict get $target supply_layer]] supply_grid \
  "grid layers [lsort [dict keys $grid_layers]]"

# Scan chains
# Each chain is traced from scan_in[k] through the SI pins to scan_out[k],
# through any buffers the flow added.
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }

proc sinks {net {seen {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $seen} {
          lappend seen [$out getNet]
          lappend found {*}[sinks [$out getNet] $seen]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
  }
  return $found
}

proc source_port {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} { return "" }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return ""
}

set chain_count [setting SCAN_CHAINS]
set max_length [setting SCAN_MAX_LENGTH]
set skip [expr {[dict exists $settings SCAN_SKIP] ? [dict get $settings SCAN_SKIP] : {}}]
set sync_first [expr {[dict exists $settings SCAN_SYNC_FIRST] ? [dict get $settings SCAN_SYNC_FIRST] : {}}]

set scan_flops {}
set off_chain_enable {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set scan_flops [$inst getName] 0
  set se_net [[$inst findITerm SE] getNet]
  if {$se_net eq "NULL" || [source_port $se_net] ne "scan_en"} { lappend off_chain_enable [$inst getName] }
}
judge [expr {[dict size $scan_flops] > 0}] scan_flops "[dict size $scan_flops] scan flops"
judge [expr {![llength $off_chain_enable]}] scan_enable "[llength $off_chain_enable] scan flops with SE not from scan_en [lrange $off_chain_enable 0 2]"

set chained 0
set lengths {}
if {$chain_count ne ""} {
  for {set k 0} {$k < $chain_count} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail chain_$k "no scan_in\[$k\] or scan_out\[$k\]"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set problem ""
    while {$problem eq ""} {
      set flops {}
      set ports {}
      foreach sink [sinks $net] {
        if {[string match *dbBTerm* $sink]} {
          lappend ports $sink
        } elseif {[[$sink getMTerm] getName] eq "SI"} {
          lappend flops $sink
        }
      }
      if {[llength $flops] > 1} { set problem "fans out to [llength $flops] SI pins after [expr {$last eq {} ? {scan_in} : $last}]"; break }
      if {[llength $flops] == 0} {
        if {$scan_out in $ports} break
        set problem "ends after [expr {$last eq {} ? {scan_in} : $last}] without reaching scan_out\[$k\]"
        break
      }
      set inst [[lindex $flops 0] getInst]
      set last [$inst getName]
      if {![dict exists $scan_flops $last] || [dict get $scan_flops $last]} { set problem "loops or leaves the scan flops at $last"; break }
      dict set scan_flops $last 1
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} { set problem "$last has no QN net"; break }
    }
    incr chained $length
    lappend lengths $length
    if {$problem ne ""} {
      fail chain_$k $problem
    } else {
      set ok [expr {$length > 0 && $length <= $max_length && ![matches_any $last $sync_first] && ![matches_any $last $skip]}]
      judge $ok chain_$k "$length flops (at most $max_length), last $last"
    }
  }
}
# Chains are balanced to within one flop, counted up to any break.
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  judge [expr {$longest - $shortest <= 1}] scan_balance "chains of $shortest to $longest flops"
  if {[dict exists $target full_chains] && $max_length ne ""} {
    judge [expr {$shortest >= $max_length - 1 && $longest <= $max_length}] scan_lengths \
      "[llength $lengths] chains of $shortest to $longest flops, [tcl::mathop::+ {*}$lengths] in all (SCAN_MAX_LENGTH $max_length)"
  }
}

set stray [lmap {name used} $scan_flops {expr {$used ? [continue] : $name}}]
judge [expr {![llength $stray] && $chained > 0}] scan_coverage "$chained of [dict size $scan_flops] scan flops on chains [lrange $stray 0 2]"

set skipped_on_chain [lmap {name used} $scan_flops {expr {$used && [matches_any $name $skip] ? $name : [continue]}}]
judge [expr {![llength $skipped_on_chain]}] scan_exclusions "[llength $skipped_on_chain] excluded flops on chains"

foreach item [dict keys $pending] {
  if {![dict exists $pending_used $item]} {
    incr failures
    puts [format "FAIL %-22s listed in signoff/pending, but nothing fails under it" floorplan/$level/$item]
  }
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures" : "FLOORPLAN CHECK PASSED"}]
exit [expr {min($failures, 100)}]
