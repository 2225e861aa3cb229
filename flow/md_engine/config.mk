# md_engine: ORFS settings for the hardened engine partition

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# The speed grade sets ENGINE_NAME before it reads this file.
ENGINE_NAME ?= md_engine
export ENGINE_NAME
export PLATFORM = asap7
export DESIGN_NAME = $(ENGINE_NAME)
export DESIGN_NICKNAME = $(ENGINE_NAME)

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.v)) \
                        $(PROJECT_DIR)/rtl/lib/md_clock_gate.v
export SDC_FILE = $(FLOW_DIR)/md_engine/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

export SRAM_MACROS = fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners for repair: the kit's slow and fast lists, macros in both. The
# typical list serves only the engine's typical view for the top.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: a strip of 2770 sites by 164 rows, inset by two sites and one
# row so that the outer rails keep their vias
export DIE_AREA = 0 0 149.58 44.28
export CORE_AREA = 0.108 0.27 149.472 44.01
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/md_engine/macros.tcl
export MACRO_PLACE_HALO = 2 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/md_engine/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Pins and scan
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/md_engine/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# The interface fixes four chains, so the engine's 3,689 flops make chains of
# 923 or 922. A longer chain is stitched all the same, and failed by the floorplan
# check.
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 923
export SCAN_SKIP =
export SCAN_SYNC_FIRST =

# Placement
export PLACE_DENSITY = 0.74

# Repair and clock tree
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# Seeds
export OR_SEED = 7
