# md_engine_lanes4: what differs from the released engine

# LANES = 4, and the module takes the speed grade's name.
export VERILOG_DEFINES = -DCARPO_LANES=4 -DCARPO_ENGINE=md_engine_lanes4

# Four lanes add 16 flops (3,099 in all), so the four chains hold 775 or 774.
export SCAN_MAX_LENGTH = 775
