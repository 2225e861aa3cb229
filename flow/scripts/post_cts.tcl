# After the clock tree: constraints again, then timing repair
# The port budgets count from the mean clock arrival at the port registers,
# which exists only now, so the SDC is read again with the tree marked built.
# ORFS has dropped SDC_FILE by this stage, hence FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
