# md_engine: ORFS settings from the clock tree on, read over config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# One tree of SLVT BUFx12 from the clock port: RVT buffers gave 350 ps of
# insertion at SS, over the plan's 300. The SRAM clock pins are taken off
# before the tree is built and get buffers of their own afterwards.
export PRE_CTS_TCL = $(FLOW_DIR)/md_engine/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL

# Clock gates at the leaves (gate_clusters.tcl): one SLVT gate for each 16
# gated registers at most. The tree is built on the clock port's net alone,
# so the gates drive their registers without a tree below them. At the tree,
# with clock wires on M5, the engine's registers spread 16 ps and the gates'
# clock pins lead them by 20 to 29 ps; with 24 registers a gate, the gates
# themselves spread 22 ps and the registers 32 ps. An SRAM's own gate is the
# eight-fold cell. CTS_ARGS replaces the flow's own arguments, so they are
# repeated here.
export ENGINE_GATE_CLUSTER = 16
export ENGINE_GATE_CELL = ICGx4_ASAP7_75t_SL
export SRAM_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -clk_nets clk_core

# Repair after global routing aims 10% under Liberty's slew limit: with
# none, some 30 pins came out of extraction up to 3% over it.
export SLEW_MARGIN = 10
# Setup is repaired 10 ps over zero from the tree on, and hold buffers are
# kept off paths with less. At four lanes (69d5f2c) hold repair at the tree
# put an HB4 of 136 ps ahead of a 67-load buffer on the context step, and
# the routed engine missed setup there by 13.7 ps at SS.
export SETUP_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/md_engine/strap_ends.tcl

# ECO on the routed engine: slew judged at every corner that sign-off
# judges, and nets that their driver's strongest drive leaves over the
# target split behind buffers of this cell (flow/scripts/slew_split.tcl)
export ENGINE_ECO_CORNERS = slow fast typ
export ENGINE_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
# Paths under this setup slack at SS get smaller hold cells and SLVT cells,
# with hold kept over the hold margin (eco.tcl).
export ENGINE_ECO_SETUP_MARGIN = 20
export ENGINE_ECO_HOLD_MARGIN = 10
# On the routed wires some leaf buffers come out late, and a gate's registers
# follow its clock pin one gate delay later. The ECO moves every gate more
# than 8 ps from the median to a nearby leaf net (gate_balance.tcl). At four
# lanes the routed gates spread 54 ps at SS before it (136 to 190 ps). The
# released engine ran without it at bbf9232: one gate at 332 ps flat against
# a median of about 280, its registers up to 363 ps, and flat timing read a
# clk_core spread of 98.5 ps and an insertion of 363.3 ps (limits 80 and 350).
export ENGINE_GATE_BALANCE = 8
