# Parasitics of a routed level for its ECO, in a session of their own
# Extraction reorders the wires of the database it runs on, and a detailed
# route after that breaks, so the ECO reads them from this SPEF instead.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
