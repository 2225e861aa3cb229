# carpo_md_lanes4: what differs from the released top

# The module and its engines take the speed grade's names.
export VERILOG_DEFINES = -DCARPO_LANES=4 -DCARPO_LANES4

# Pins where the released block has them, read from its pin order
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/carpo_md_lanes4/pins.tcl
export RELEASED_PINS = $(PROJECT_DIR)/runs/reports/carpo_md_pins.csv
