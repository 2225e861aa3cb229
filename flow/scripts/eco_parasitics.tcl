# Parasitics of a routed level for its ECO, in a session of their own
# Extraction reorders the wires of the database it runs on, and a detailed
# route after that breaks, so the ECO reads them from this SPEF instead.
source $::env(SCRIPTS_DIR)/load.tcl
# A top's core floor is measured here with the slow corner alone: with three
# corners loaded, as in the four-lane top ECO, clk_qtr's mean read 37 ps
# early, since a divided clock's latency then mixes the corners.
set floor [env_var_exists_and_non_empty TOP_ECO_FLOOR_SLACK]
if {$floor} { set ::env(CORNERS) slow }
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)

if {$floor} {
  read_sdc $::env(ECO_SOURCE)/6_final.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(ECO_SPEF)
  source /opt/signoff/sdc.tcl
  source $::env(FLOW_DIR)/carpo_md/clock_floor.tcl
  set file [open $::env(ECO_SPEF).floor w]
  puts $file [leaves_under_floor $::env(TOP_ECO_FLOOR_SLACK)]
  close $file
}
