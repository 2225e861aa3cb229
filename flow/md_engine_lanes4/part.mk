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
