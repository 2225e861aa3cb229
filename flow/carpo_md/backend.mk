# carpo_md: ORFS settings from the clock tree on, read over config.mk
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Engine GDS
ENGINE_GDS := $(PROJECT_DIR)/build/$(ENGINE_NAME)_eco/results/asap7/$(ENGINE_NAME)/base/6_final.gds

# Corners
# From the tree on, the flow repairs at the slow corner alone. With both
# loaded, a divided clock takes the slow corner's latency up to its divider at
# the fast corner as well, and the tree step added 4,845 hold buffers where
# one-corner sessions showed 825 misses. Fast-corner hold gets a session of
# its own (hold.tcl).
export CORNERS = slow

# Clock tree
# SLVT BUFx12 as in the engine. The SRAM clock pins come off before the tree
# and go onto the register tree after it; the divider moves next to the port.
export PRE_CTS_TCL = $(FLOW_DIR)/carpo_md/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/carpo_md/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export TOP_CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export TOP_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export TOP_CLOCK_CORE_DELAY = 0
# One SLVT BUFx12 ahead of the engines' clock pins. With two, the wider
# engine's context SRAMs were the latest clk_core sinks in flat timing at SS
# (352.2 ps, spread 81.5 ps, limits 350 and 80, layout of 69d5f2c), while the
# top's earliest registers sat at 270.7 ps.
export TOP_CLOCK_ENGINE_DELAY = BUFx12_ASAP7_75t_SL
# The core floor stands TOP_CLOCK_QTR_LEAD under clk_qtr's mean. At 70 the
# routed tops' earliest core registers came at 264.9 and 250.8 ps at SS in
# flat timing, against the engines' latest sinks at 363 and 336 ps (spread
# limit 80), so the floor stands 55 under it.
export TOP_CLOCK_QTR_LEAD = 55
export TOP_CLOCK_FLOOR_SLACK = 3
# The divider flops hang on the clock mux, some 190 ps at SS ahead of the
# raised core leaves that take their data, so that data runs behind about
# 190 ps of delay cells of its own (protect_divider_nets in clock_floor.tcl).
# A BUFx4 ends the chain, since the data loads can sit far from the divider:
# 75 um east in the layout of fe8f242, where the HB3 gave them 378 ps of slew
# at SS (limit 320).
export TOP_DIVIDER_DATA_DELAY = HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R BUFx4_ASAP7_75t_R
# Shift hold came out of routing 12 to 24 ps under the sessions' estimate
# (-3.2 ps at FF on one chain link at four lanes, -14.0 ps into the
# collector's out_valid_seen at two), so shift is repaired with more margin.
export SHIFT_HOLD_MARGIN = 25
# Chain links crossing from clk_core into clk_half are timed in func too and
# lost 17.6 ps from the sessions' estimate to routing at four lanes, so the
# sessions other than shift give every SI pin this margin (hold.tcl).
export LINK_HOLD_MARGIN = 30

# Global route
# A few gcells at the channel's east mouth stay one track over capacity, so
# the global router hands them on to the detailed router. Repair after global
# routing is left out: with both corners in one session it sees hold misses
# on the divided clocks that each corner alone doesn't have, and one of its
# wire repeaters found no legal site.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 8 -congestion_report_iter_step 4 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

# Final
# The engine's GDS comes from its final run; the fake SRAMs have none. Until
# that run has written one, the engine is left empty as well.
export ADDITIONAL_GDS = $(wildcard $(ENGINE_GDS))
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),fake.*,fake.*|$(ENGINE_NAME))

# ECO
# Slew is judged at every corner that sign-off judges. Nets of a BUFx24 that
# has no stronger drive read up to 378 ps at FF (released top, 64 pins) and
# 346 ps (four lanes), so such a net's far loads get buffers of their own.
# The core floor is measured again on the routed wires, where at four lanes
# the line SRAM's clock pin and the registers of two clk_qtr crossings came
# 28 to 44 ps under it.
export TOP_ECO_CORNERS = slow fast typ
export TOP_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
# Leaves up to 15 ps under the routed floor were left, which put the four-lane
# top's earliest core register 5.8 ps under it: 8 ps is left now.
export TOP_ECO_FLOOR_SLACK = 8
# Func hold at FF is repaired again on the extracted wires. The released top
# came out of routing at -2.5 ps at FF on 11 crossings from u_picture's
# export registers into u_axi_regs' shadow registers, which the sessions
# before routing had left over their 10 ps margin on estimated wires.
export TOP_ECO_HOLD_MARGIN = 10
# Endpoints with less setup slack than this at SS get no delay cell.
export TOP_ECO_HOLD_SETUP = 60
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) \
                       $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                       $(ENGINE_VIEWS)/$(ENGINE_NAME)_typ.lib
