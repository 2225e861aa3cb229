# carpo_md_lanes4: the released top's settings from the clock tree on, read
# with this part's names and defines
TOP_NAME := carpo_md_lanes4
ENGINE_NAME := md_engine_lanes4
PART_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(PART_DIR)../carpo_md/backend.mk
include $(PART_DIR)part.mk
