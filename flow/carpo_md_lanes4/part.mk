# carpo_md_lanes4: what differs from the released top

# The module and its engines take the speed grade's names.
export VERILOG_DEFINES = -DCARPO_LANES=4 -DCARPO_LANES4

# Slew at the fast corner too, where 36 pins read over the limit at sign-off
# (loads of a BUFx24 that has no stronger drive, so the far half of such a
# net gets a buffer of its own), and a buffer for the clk_qtr reset
# synchronizer's output, whose flops the ECO moves 120 um from their loads
export TOP_ECO_CORNERS = slow fast typ
export TOP_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_SYNC_BUFFER = BUFx4_ASAP7_75t_R

# Core floor again on the routed wires, where the line SRAM's clock pin and
# the registers of two clk_qtr crossings came 28 to 44 ps under it
export TOP_ECO_FLOOR_SLACK = 15

# Clock slew at the typical corner, where sign-off judges it: a clk_qtr leaf
# read 60.1 ps there (limit 60) on 90 um of wire to the decision port's flops.
export TOP_CLOCK_SLEW_CORNER = typ
export TOP_CLOCK_SLEW_TARGET = 54
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                       $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                       $(ENGINE_VIEWS)/$(ENGINE_NAME)_typ.lib

# Shift hold came out of routing 12 ps under the sessions' estimate (-3.2 ps
# at FF on one chain link), so shift is repaired with more margin.
export SHIFT_HOLD_MARGIN = 25
