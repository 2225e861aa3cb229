# md_engine_lanes4: what differs from the released engine

# LANES = 4, and the module takes the speed grade's name.
export VERILOG_DEFINES = -DCARPO_LANES=4 -DCARPO_LANES4

# Four lanes and a third entry in the neighbour stage's queue add 113 flops
# (3,802 in all), so the four chains hold 951 or 950.
export SCAN_MAX_LENGTH = 951

# Global routing at a layer adjustment of 0.20 for the platform's 0.25: the
# engine with the parent hand-over stopped with 59 gcells one track over
# (M6 38, M4 14, M2 7) beside the context SRAM's pins. Its placement density
# cannot go lower, since the placer raises any target under 0.77 to 0.77.
export FASTROUTE_TCL := $(PART_DIR)fastroute.tcl
