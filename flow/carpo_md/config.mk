# carpo_md: ORFS settings for the top level

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
# The speed grade sets TOP_NAME and ENGINE_NAME before it reads this file.
TOP_NAME ?= carpo_md
ENGINE_NAME ?= md_engine
ENGINE_VIEWS := $(PROJECT_DIR)/build/$(ENGINE_NAME)_views
export FLOW_DIR ENGINE_NAME

export PLATFORM = asap7
export DESIGN_NAME = $(TOP_NAME)
export DESIGN_NICKNAME = $(TOP_NAME)

# Synthesis
# The engines are black boxes here, timed by their own views.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.v) \
                               $(wildcard $(PROJECT_DIR)/rtl/lib/cm_*.v))
export SDC_FILE = $(FLOW_DIR)/carpo_md/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/keep_cells.tcl
export KEEP_CELLS = *clock_buffer*u_cell *clock_mux*u_cell *clock_mux*u_select_inv

export SRAM_MACROS = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
                         $(ENGINE_VIEWS)/$(ENGINE_NAME).lef
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                         $(ENGINE_VIEWS)/$(ENGINE_NAME)_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners for repair: the kit's slow and fast lists, macros in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                        $(ENGINE_VIEWS)/$(ENGINE_NAME)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                        $(ENGINE_VIEWS)/$(ENGINE_NAME)_fast.lib

# Floorplan: 691 rows tall (four engines and a channel of 8.5 um) and 1.2
# times as wide, 41,770 um2 against the die-area goal of 41,790; the core is
# inset by two sites and one row
export DIE_AREA = 0 0 223.884 186.57
export CORE_AREA = 0.108 0.27 223.776 186.3
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/carpo_md/macros.tcl
export MACRO_PLACE_HALO = 2 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/carpo_md/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Pins and scan
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# Pins stay where release 1.2 has them (flow/scripts/released_pins.tcl).
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/released_pins.tcl
export RELEASED_PINS = $(FLOW_DIR)/carpo_md/released_pins.csv
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# A longer chain than the plan's bound is stitched all the same, and failed
# by the floorplan check.
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 700
export SCAN_SKIP = u_clocks.div_* u_rst_sync_*
export SCAN_SYNC_FIRST = *.sync_meta*

# Placement
export PLACE_DENSITY = 0.60

# Repair and clock tree
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl

# Seeds
export OR_SEED = 7
