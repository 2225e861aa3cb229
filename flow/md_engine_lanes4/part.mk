# md_engine_lanes4: what differs from the released engine

# LANES = 4, and the module takes the speed grade's name.
export VERILOG_DEFINES = -DCARPO_LANES=4 -DCARPO_LANES4

# Four lanes add 12 flops (3,141 in all), so the four chains hold 786.
export SCAN_MAX_LENGTH = 786

# The routed engine's leaf clock gates spread 54 ps at SS (136 to 190 ps),
# where the released engine's spread 31, and flat timing then missed the
# spread of clk_core's sinks. The ECO moves every gate more than 8 ps from
# the median to a nearby leaf net (gate_balance.tcl).
export ENGINE_GATE_BALANCE = 8

# Placement spread wider than the released engine's: at 0.74, global routing
# of the engine with the parent hand-over stopped with 59 gcells one track
# over, M6, M4 and M2 beside the context SRAM's pins (71% utilization after
# placement, 70% before the change).
export PLACE_DENSITY = 0.70
