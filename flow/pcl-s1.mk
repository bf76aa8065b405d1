# The one-slice derivative pcl-s1: the same RTL at NUM_SLICES 1 (13 SRAMs) and the same flow, with its own
# build folder, design description and floorplan. Read by the Makefile for BLOCK=pcl-s1, before flow/settings.mk,
# whose defaults it overrides.

BUILD ?= build/pcl-s1
DESIGN_JSON := designs/pcl-s1.json
RTL_DEFINES := PCL_NUM_SLICES=1
SRAM_COUNT := 13

# Floorplan
# The outline at 62% utilization (doc/plan.rst, One-slice derivative); no outline goal is locked yet, so the
# floorplan holds it to the specification's ceiling of 7 mm2.
DIE_AREA_UM2 ?= 3300000
DIE_AREA_LIMIT_UM2 ?= 7000000
LANE_CHANNEL ?= 92
NORTH_BAND ?= 80
SOUTH_BAND ?= 40
ROW_CHANNEL ?= 104
