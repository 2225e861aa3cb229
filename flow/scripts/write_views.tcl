# Engine abstract and timing view for one corner
# One corner per session: with several loaded, every view would get the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_SOURCE)
set results $::env(RESULTS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts the port driver into every arc, so the SDC is read
# here with set_driving_cell turned into a no-op.
set tree_built [expr {[string index $stage 0] >= 4}]
if {$tree_built} { set ::clock_tree_built 1 }
rename set_driving_cell kit_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename kit_set_driving_cell set_driving_cell

if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$tree_built} { set_propagated_clock [all_clocks] }
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name md_engine_$corner $results/md_engine_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/md_engine.lef
}
