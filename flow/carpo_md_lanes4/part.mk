# carpo_md_lanes4: what differs from the released top

# The module and its engines take the speed grade's names.
export VERILOG_DEFINES = -DCARPO_LANES=4 -DCARPO_LANES4

# Clock slew at the typical corner, where sign-off judges it: a clk_qtr leaf
# read 60.1 ps there (limit 60) on 90 um of wire to the decision port's flops.
export TOP_CLOCK_SLEW_CORNER = typ
export TOP_CLOCK_SLEW_TARGET = 54
