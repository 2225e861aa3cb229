# Hand-off views of one level: one corner's Liberty, or one mode's SDC
# One corner per session, so each Liberty view gets its own corner's delays.
# The slow session also writes the corner-free views: LEF, netlist and pin
# order.
source $::env(SCRIPTS_DIR)/util.tcl
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUT)
file mkdir $output

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# Constraints
# The SDCs compute port delays from the built tree, so they are handed off as
# written out here, one session a mode.
if {$::env(HANDOFF_TASK) eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $output/$level.$mode.sdc
  exit
}

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Timing view
# write_timing_model counts the port driver into every arc, so the SDC is read
# with set_driving_cell turned into a no-op.
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib

# Parasitics of the corner
# The kit has one set of extraction rules, so both corners' SPEF hold the
# same values.
write_spef $output/${level}_$corner.spef
if {$corner ne "slow"} { exit }

# Corner-free views
write_abstract_lef -bloat_occupied_layers $output/$level.lef
write_verilog -remove_cells [find_physical_only_masters] $output/$level.v

# Pin order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
      lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] $edge [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
set file [open $output/$level.pins.csv w]
puts $file "pin,direction,use,layer,edge,x_um,y_um"
foreach pin [lsort -index 0 -dictionary $pins] {
  puts $file [format "%s,%s,%s,%s,%s,%.3f,%.3f" {*}$pin]
}
close $file
