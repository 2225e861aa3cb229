# md_engine_lanes4: the engine of the speed grade, with four rate lanes.
# The released engine's settings, read with this part's name and defines.
ENGINE_NAME := md_engine_lanes4
PART_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(PART_DIR)../md_engine/config.mk
include $(PART_DIR)part.mk
