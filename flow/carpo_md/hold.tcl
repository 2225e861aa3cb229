# carpo_md hold repair at the fast corner, in a session of its own
# With both corners loaded, a divided clock takes the slow corner's latency up
# to its divider at the fast corner too, and repair then buffers hold misses
# that the fast corner alone doesn't have. The tree step repairs at the slow
# corner only, and this session at the fast one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Fast corner before repair"
report_worst_slack -min
report_worst_slack -max

# Repair
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 20 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Fast corner after repair"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/4_2_hold.odb
