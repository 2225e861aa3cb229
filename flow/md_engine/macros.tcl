# md_engine SRAM placement
# Both SRAMs sit on the south edge with their pin edge facing the logic that
# uses them. The mode map is mirrored so that its pins face east, towards the
# neighbour fetch and CTU control; the context file keeps its pins west,
# towards pricing and the update walk.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

proc sram_instance {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

# Sites are 0.054 um wide
proc on_site {x} { return [expr {round($x / 0.054) * 0.054}] }

set mode_map [sram_instance fakeram7_128x64]
set context [sram_instance fakeregfile_64x64]

place_macro -macro_name $mode_map -orientation MY \
  -location [list [on_site [expr {$core_x + 0.30 * $core_width}]] $core_y]
place_macro -macro_name $context -orientation R0 \
  -location [list [on_site [expr {$core_x + 0.62 * $core_width}]] $core_y]
