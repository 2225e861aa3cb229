# Engine abstract and timing view for one corner
# One corner per session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUT)
file mkdir $output

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the port driver into every arc, so the SDC is read
# here with set_driving_cell turned into a no-op.
set tree_built $::env(VIEW_TREE_BUILT)
if {$tree_built} { set ::clock_tree_built 1 }
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell

# Parasitics
# A routed database is extracted here, so the views follow its wires.
if {$::env(VIEW_ROUTED)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
if {$tree_built} { set_propagated_clock [all_clocks] }
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $output/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$::env(DESIGN_NAME).lef
}
