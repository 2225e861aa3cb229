# md_engine: ORFS settings from the clock tree on, read over config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# One tree of SLVT BUFx12 from the clock port: RVT buffers gave 350 ps of
# insertion at SS, over the plan's 300. The SRAM clock pins are taken off
# before the tree is built and get buffers of their own afterwards.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/md_engine/strap_ends.tcl
