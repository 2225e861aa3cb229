# carpo_md macro placement
# The engines are strips across the middle of the die, two stacked from the
# south edge (0, 1) and two from the north edge (2, 3), with a
# channel between 1 and 2 for everything that runs from the west strip to the
# east strip. The west strip holds clocks, receive, AXI, resets, distributor
# and scheduler. In the east strip the snapshot SRAM sits on the south edge and
# the line buffer on the north edge, pins (west in R0) towards the engines;
# the collector and output registers fill the room between them and the east
# edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
# The west strip is 20.1 so that it still measures 20 um once the engines'
# x is rounded to a site.
set west_strip 20.1
set arbiter_gap 10.0

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Sites are 0.054 um wide. The engines' M4 and M6 pins stay on the top's
# tracks only at multiples of 0.192 um in y, rounded away from the core edge
# they stack from.
proc on_site {x} { return [expr {round($x / 0.054) * 0.054}] }
proc on_track_up {y} { return [expr {ceil($y / 0.192 - 1e-6) * 0.192}] }
proc on_track_down {y} { return [expr {floor($y / 0.192 + 1e-6) * 0.192}] }

# Engines
set engines [instances_of $::env(ENGINE_NAME)]
if {[llength $engines] != 4} { utl::error FLW 40 "expected four $::env(ENGINE_NAME) instances, found [llength $engines]" }
lassign [master_size $::env(ENGINE_NAME)] engine_width engine_height
set engine_x [on_site [expr {$core_x + $west_strip}]]
set south [on_track_up $core_y]
set north [on_track_down [expr {$core_top - $engine_height}]]
set engine_rows [list \
  $south \
  [on_track_up [expr {$south + $engine_height}]] \
  [on_track_down [expr {$north - $engine_height}]] \
  $north]
foreach engine $engines y $engine_rows {
  place_macro -macro_name [$engine getName] -location [list $engine_x $y] -orientation R0
}

# Shared-memory SRAMs
set sram_x [on_site [expr {$engine_x + $engine_width + $arbiter_gap}]]
set snapshot [instances_of fakeram7_64x256]
set line_buffer [instances_of fakeram_256x128]
lassign [master_size fakeram_256x128] - line_height
place_macro -macro_name [$snapshot getName] -location [list $sram_x [on_track_up $core_y]] -orientation R0
place_macro -macro_name [$line_buffer getName] -orientation R0 \
  -location [list $sram_x [on_track_down [expr {$core_top - $line_height}]]]
