# SLVT share and flattened utilization over the engine and the top
#   LEVEL_ENGINE_ODB=engine.odb LEVEL_TOP_ODB=top.odb [LEVEL_ENGINE=md_engine LEVEL_TOP=carpo_md] \
#   openroad -exit -no_init scripts/level_report.tcl
# The exit status counts the failures.

set engine_level [expr {[info exists ::env(LEVEL_ENGINE)] ? $::env(LEVEL_ENGINE) : "md_engine"}]
set top_level [expr {[info exists ::env(LEVEL_TOP)] ? $::env(LEVEL_TOP) : "carpo_md"}]

# Limits of the CARPO-MD specification
set slvt_limit 0.28
set utilization_target 0.54
set utilization_range {0.50 0.58}

set failures 0
proc judge {ok item text} {
  global failures
  if {$ok} {
    puts "PASS $item $text"
  } else {
    puts "FAIL $item $text"
    incr failures
  }
}

proc load_block {variable level} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $level $variable is not set"
    exit 1
  }
  set path $::env($variable)
  if {![file exists $path]} {
    puts "FAIL $level $path not found"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    puts "FAIL $level $path holds [$block getName]"
    exit 1
  }
  return $block
}

# Counts and areas of one level
# Taps, fill and decap are left out of both, macros out of the counts.
proc survey {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set result [dict create R 0 L 0 SL 0 other 0 cell_area 0.0 sram_area 0.0 engines 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      if {$name eq $::engine_level} {
        dict incr result engines
      } else {
        dict set result sram_area [expr {[dict get $result sram_area] + $area}]
      }
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      dict incr result $flavour
    } else {
      dict incr result other
    }
    dict set result cell_area [expr {[dict get $result cell_area] + $area}]
  }
  dict set result cells [expr {[dict get $result R] + [dict get $result L] + [dict get $result SL] + [dict get $result other]}]
  return $result
}

set engine_block [load_block LEVEL_ENGINE_ODB $engine_level]
set top_block [load_block LEVEL_TOP_ODB $top_level]
set engine [survey $engine_block]
set top [survey $top_block]
set copies [dict get $top engines]

judge [expr {$copies > 0}] engines "$copies $engine_level instances in $top_level"
foreach level [list $engine_level $top_level] counts [list $engine $top] {
  judge [expr {[dict get $counts cells] > 0}] cells_$level "[dict get $counts cells] standard cells"
  judge [expr {[dict get $counts other] == 0}] flavour_$level "[dict get $counts other] cells of no known threshold flavour"
}

# SLVT share
proc share_row {label counts} {
  set share [expr {[dict get $counts cells] ? double([dict get $counts SL]) / [dict get $counts cells] : 0.0}]
  puts [format "%-28s %8d %8d %8d %8d %6.1f%%" $label [dict get $counts cells] \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $share}]]
  return $share
}

set all [dict create]
foreach key {R L SL cells} {
  dict set all $key [expr {[dict get $top $key] + $copies * [dict get $engine $key]}]
}
puts [format "%-28s %8s %8s %8s %8s %7s" level cells RVT LVT SLVT SLVT]
share_row $engine_level $engine
share_row $top_level $top
set share [share_row "$top_level + $copies x $engine_level" $all]
judge [expr {[dict get $all cells] > 0 && $share <= $slvt_limit}] slvt_share \
  [format "%.1f%% of %d cells over all levels (at most %.0f%%)" [expr {100 * $share}] [dict get $all cells] [expr {100 * $slvt_limit}]]

# Flattened utilization of the top core
set dbu [expr {double([$top_block getDbUnitsPerMicron])}]
set core [$top_block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area [expr {[dict get $top cell_area] + $copies * [dict get $engine cell_area]}]
set sram_area [expr {[dict get $top sram_area] + $copies * [dict get $engine sram_area]}]
puts [format "standard cells %.1f um2 (%s %.1f, %s %.1f each), SRAMs %.1f um2, top core %.1f um2" \
  $cell_area $top_level [dict get $top cell_area] $engine_level [dict get $engine cell_area] $sram_area $core_area]
set utilization [expr {$core_area > 0 ? ($cell_area + $sram_area) / $core_area : 0.0}]
lassign $utilization_range low high
judge [expr {$core_area > 0 && $utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% of the top core (target %.0f%%, held to %.0f%% to %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $low}] [expr {100 * $high}]]

exit [expr {min($failures, 125)}]
