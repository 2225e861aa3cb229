# md_engine, before the clock tree: SRAM clock pins off the tree, then one
# clock gate for each cluster of gated registers
source $::env(FLOW_DIR)/scripts/pre_cts.tcl
source $::env(FLOW_DIR)/md_engine/gate_clusters.tcl
