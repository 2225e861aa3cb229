# md_engine_lanes4: what differs from the released engine

# LANES = 4, and the module takes the speed grade's name.
export VERILOG_DEFINES = -DCARPO_LANES=4 -DCARPO_LANES4

# Four lanes add 12 flops (3,095 in all), so the four chains hold 774 or 773.
export SCAN_MAX_LENGTH = 774
