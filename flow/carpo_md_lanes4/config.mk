# carpo_md_lanes4: the top of the speed grade, with md_engine_lanes4 in the
# released block's outline, pins and budgets. The released top's settings,
# read with this part's names and defines.
TOP_NAME := carpo_md_lanes4
ENGINE_NAME := md_engine_lanes4
PART_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(PART_DIR)../carpo_md/config.mk
include $(PART_DIR)part.mk
