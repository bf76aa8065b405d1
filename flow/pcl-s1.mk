# The one-slice derivative pcl-s1: the same RTL at NUM_SLICES 1 (13 SRAMs) and the same flow, with its own
# build folder, design description and floorplan. Read by the Makefile for BLOCK=pcl-s1, before flow/settings.mk,
# whose defaults it overrides. Its settings are plain assignments, since a make that runs it from pcl's (make
# signoff) passes pcl's exported settings in the environment; the command line still overrides them.

BUILD := build/pcl-s1
DESIGN_JSON := designs/pcl-s1.json
RTL_DEFINES := PCL_NUM_SLICES=1
SRAM_COUNT := 13

# Floorplan
# The outline at 62% utilization of the routed cells (doc/plan.rst, One-slice derivative), held to the locked
# outline goal of 3.36 mm2. The row channel carries the
# key out to the outer lanes, whose channels also hold the frame-data stages (first pass: 64.9% routed on
# 3.301 mm2, and design review D1, D3, D4).
DIE_AREA_UM2 := 3354000
DIE_AREA_LIMIT_UM2 := 3360000
LANE_CHANNEL := 92
OUTER_LANE_CHANNEL := 101
NORTH_BAND := 80
SOUTH_BAND := 40
ROW_CHANNEL := 115

# Power grid
# The node tables lie under the north taps and a lane bank's pin edge stood 22 um from a south tap at W/3 or 2W/3
# (second pass: Via4 hookups at 1.42 and 1.23 of the EM limit). Grid trials on the routed layout: joining every
# macro rail near the taps took the node tables' hookups under 0.9 (zone 200 200 pushed the tap's current into
# the arrays just outside the box), and the south taps at the back-to-back seams of the lane row took the bank's
# hookup from 1.20 to 0.95 in the trial and 0.917 on the third pass.
PDN_MACRO_TAP_ZONE := 0 0
PDN_SOUTH_TAP_SEAMS := 1
# TopMetal1 straps of 13.5 um (67.5% of the layer, against 13 um and 65% in pcl) took the last lane-bank
# hookup next to a south tap from 0.917 to 0.898 of the EM limit in a grid trial on the third pass, within
# the aim of 0.9 (runs/s1_02_first_pass.rst)
PDN_TM1_WIDTH := 13.5
# The tap vias and tap stacks that its grid trials and runs s1a to s1h were judged with
PDN_TAP_VIAS_NORTH := 0 100
PDN_TAP_VIAS_SOUTH := 60 120
ROW_STACK_TAP_CUTS := 30

# Policer
# The profile register selects the burst fields of both buckets, whose stage-13 registers lie at the west and
# east ends of the row channel, 1,460 um apart. Placed freely it went 310 um from the committed bucket and
# 1,150 um from the peak one (s1c, s1d), so it is held in the row channel above the profile table, in the
# middle.
PLACE_GUIDES := u_policer.s12_profile* 1110 840 1210 925
# The repair on extracted wires aims at the margin of 0.1 ns plus the 0.04 ns that the ECO's own rerouting
# cost s1d (0.081 ns repaired, 0.043 ns signed off)
ECO_SETUP_MARGIN := 0.15

# Scan
# The sixteenth chain ends on one named fabric register, which the scan output's crossing entry names
SCAN_LAST_FLOP := u_ahb.req_write*

# Global route
# s1h's EM check reads 0.906 at worst, so no macro hookup is repaired
SUPPLY_HOT_SPOTS :=
