# carpo_md_lanes4: what differs from the released top

# The module and its engines take the speed grade's names.
export VERILOG_DEFINES = -DCARPO_LANES=4 -DCARPO_LANES4
