# md_engine_lanes4: the released engine's settings from the clock tree on,
# read with this part's name and defines
ENGINE_NAME := md_engine_lanes4
PART_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(PART_DIR)../md_engine/backend.mk
include $(PART_DIR)part.mk
