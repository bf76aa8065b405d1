# Layout settings by stage, in OpenROAD-flow-scripts' names where the flow scripts have one.
# Each stage's stamp holds the settings it reads, so a change reruns that stage and those after it.

# Floorplan
# The outline at 62% utilization; lane channels take the width that the columns and node channels leave, and
# the row gap the height that the bands leave.
DIE_AREA_UM2 ?= 5597000
LANE_CHANNEL ?= 92
NODE_CHANNEL ?= 120
NORTH_BAND ?= 140
SOUTH_BAND ?= 40
STACK_SOUTH_ROWS ?= 50
MACRO_PLACE_HALO ?= 8
# The outline goal; with one slice the channel between the lane row and the state row, and the outer lane
# channels' width
DIE_AREA_LIMIT_UM2 ?= 5600000
ROW_CHANNEL ?= 0
OUTER_LANE_CHANNEL ?= $(LANE_CHANNEL)
FLOORPLAN_SETTINGS = $(DIE_AREA_UM2) $(LANE_CHANNEL) $(NODE_CHANNEL) $(NORTH_BAND) $(SOUTH_BAND) $(STACK_SOUTH_ROWS) $(MACRO_PLACE_HALO) \
	$(DIE_AREA_LIMIT_UM2) $(ROW_CHANNEL) $(OUTER_LANE_CHANNEL)

# Power grid
# Pitch of the TopMetal1 strap pairs that drop via stacks to the Metal1 rails (the other pairs feed Metal5)
PDN_RAIL_STACK_PITCH ?= 40.0
# Rows, and so rails and row stacks, are left out of a box at each south tap. At the north taps the boxes took
# the middle of the header band and the routing did not converge (run11), so the north rows stay.
TAP_KEEPOUT_WIDTH ?= 200
TAP_KEEPOUT_DEPTH ?= 80
TAP_KEEPOUT_EDGES ?= south
# Width of the Metal5 straps over landscape macros, which cross their Metal4 rails; 5 um cost the stack's pin
# channels their Metal5 tracks (run11)
PDN_MACRO_M5_WIDTH ?= 3.0
# TopMetal1 strap width: 8 um halved the straps' resistance against 4 um (run14); 13 um flattens the grid further,
# so that the SRAMs, whose pins the grid analysis joins with no resistance, draw less current through the grid
# past them (grid trials t2b, t4: macro arrays over the limit 82 -> 33), at 65% of TopMetal1 density (at most 70%)
PDN_TM1_WIDTH ?= 13.0
# TopMetal2 strap pairs (width, gap within a pair and pitch of the pairs, um). The open tool's grid analysis, which
# sign-off runs, stopped with map::at on every other pattern tried (20 um straps, pairs 40 or 48 um apart; grid
# trials t2, t2c, t13, t13b, t13c), so these stay as they were.
PDN_TM2_WIDTH ?= 10
PDN_TM2_SPACING ?= 10
PDN_TM2_PAIR_PITCH ?= 60
# Width of the tap straps: the kit wants slits in TopMetal2 wider than 30 um (Slt.c.TM2, run14's 34.48 um north VDD
# strap). The south pair is widened too (1), VDD to 15.3 um and VSS to 30 um (grid trial t7: Metal1 1.43 -> 1.21,
# Via4 1.88 -> 1.75).
PDN_TAP_STRAP_WIDTH ?= 30
PDN_SOUTH_TAP_STRAPS ?= 1
# Half-widths (east-west, north-south, um) of the box around each tap in which no SRAM rail is joined to the grid
# where the rail has another array outside (0 0 joins every crossing): the grid analysis joins a macro's pin shapes
# with no resistance, and a macro beside a tap drew current past itself from the straps nearest the tap (grid
# trials t11a-c, t14b: macro arrays 1.34 -> 1.06)
PDN_MACRO_TAP_ZONE ?= 200 200
# South taps at the nearest seam of back-to-back macros in the south row instead of W/3 and 2W/3 (1), where the
# south row's macros would put a pin edge beside a tap (flow/tap_places.tcl)
PDN_SOUTH_TAP_SEAMS ?= 0
# Over a landscape SRAM the Metal5 straps take their current from TopMetal1 only within this many um of the
# macro's middle (0: everywhere), where the grid over it is flattest (grid trial t15: their arrays 1.06 -> 0.84)
PDN_LANDSCAPE_FEED ?= 250
# Offset of the first TopMetal1 strap from the core edge, um: at 16 every lane channel's rails reach two stacks of
# each net (at 10, chB's and chA''s VDD rails reached one; grid trial t3a)
PDN_STRAP_OFFSET ?= 16.0
# TopVia2 on the tap straps, north and south: none within the first distance of a tap (um), a single cut out to
# the second, so that a tap's current spreads in TopMetal2 before it turns down (grid trials t3b, t4: Metal1 1.71
# -> 1.09 with none within 60 um, 100 um did worse, t4b; t8-t10b: single cuts within 100 um of the north taps
# and out to 120 um of the south ones took Metal1 to 1.03 and the south macro edges from 1.75 to 1.46)
# On run22 (0 100 and 60 120) the straps where the taps' current first turned down drew it into the Metal1 rails
# beside them (1.072 at (1808, 22.68), 1.061 and 1.053 next to the north taps). Out to 150 and 200 um the rails
# and row stacks read 1.006 at worst and the macro hookups 1.028 (grid trials r22_t1 to r22_t5).
PDN_TAP_VIAS_NORTH ?= 0 150
PDN_TAP_VIAS_SOUTH ?= 60 200
# Cuts a level of the row stacks within ROW_STACK_NORTH_REACH um of a north tap and 160 um of the top edge (t6: 20
# -> 30, Via1 1.36 -> 1.15; t16: out to 260 um, Metal1 1.04 -> 1.02); a 13 um strap holds up to 31, which took
# run22's worst row stack from 1.006 to 0.989 (grid trial r22_t9)
ROW_STACK_TAP_CUTS ?= 31
ROW_STACK_NORTH_REACH ?= 260
# and next to the south taps' row-free boxes, out to this many um beyond each box (t14: Via1 1.04 -> 0.96)
ROW_STACK_SOUTH_REACH ?= 100
PDN_SETTINGS = $(PDN_TM2_WIDTH) $(PDN_TM2_SPACING) $(PDN_TM2_PAIR_PITCH) $(PDN_TAP_STRAP_WIDTH) $(PDN_SOUTH_TAP_STRAPS) $(PDN_MACRO_TAP_ZONE) $(PDN_LANDSCAPE_FEED) $(PDN_STRAP_OFFSET) $(PDN_TAP_VIAS_NORTH) $(PDN_TAP_VIAS_SOUTH) $(ROW_STACK_TAP_CUTS) $(ROW_STACK_NORTH_REACH) $(ROW_STACK_SOUTH_REACH) $(PDN_TM1_WIDTH) $(PDN_RAIL_STACK_PITCH) $(TAP_KEEPOUT_WIDTH) $(TAP_KEEPOUT_DEPTH) $(TAP_KEEPOUT_EDGES) $(PDN_MACRO_M5_WIDTH) $(PDN_SOUTH_TAP_SEAMS)

# Global placement
PLACE_DENSITY ?= 0.70
GPL_TIMING_DRIVEN ?= 1
GPL_ROUTABILITY_DRIVEN ?= 1
# The placer swells cells until routes use 70% of the tracks: the tree, its trunk rule and the repairs after
# placement take much of the rest in the lane channels.
GPL_ROUTABILITY_TARGET_RC_METRIC ?= 0.7
# Registers held to a box: a list of instance name (* matches), x0 y0 x1 y1 in um
PLACE_GUIDES ?=
PLACE_SETTINGS = $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(GPL_ROUTABILITY_TARGET_RC_METRIC)$(if $(PLACE_GUIDES), $(PLACE_GUIDES))

# Scan stitch
# The fabric flop that ends the sixteenth chain, by instance name (* matches); empty leaves the serpentine's last
SCAN_LAST_FLOP ?=

# Repair and detailed placement
SETUP_SLACK_MARGIN ?= 0.1
REPAIR_TIMING_AT_PLACE ?= 1
DETAIL_PLACE_SETTINGS = $(SETUP_SLACK_MARGIN) $(REPAIR_TIMING_AT_PLACE)

# Clock tree
# Row stacks whose load, estimated from each cell's power (flow/cell_power.tsv, generated from run16's sign-off),
# passes this share of half their Via1 limit get twenty cuts after the tree; 0 widens only those beside the
# tree's drive-16 buffers. Each cell is taken at the power that 95% of its kind stay under (p95), or at their
# mean: with the mean (run16) a cluster of repair inverters on a busy net, each at ten times its kind's mean,
# left a ten-cut stack at 1.41; at p95 and 0.9, a third of the stacks are widened (grid trial t20).
ROW_STACK_WIDEN_RATIO ?= 0.9
ROW_STACK_POWER ?= p95
# and those over this share get the cuts of the stacks next to the north taps (run18: a twenty-cut stack under a
# row of port buffers at the south-west corner read 1.15)
ROW_STACK_WIDEST_RATIO ?= 1.8
CTS_CLUSTER_SIZE ?= 8
CTS_BUF_LIST ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUF ?= sg13g2_buf_16
CTS_TRUNK_NDR ?= 1
CTS_MAX_SKEW ?= 0.45
CTS_EARLY_MACROS ?= 0.3
HOLD_SLACK_MARGIN ?= 0.05
MACRO_HOLD_SLACK_MARGIN ?= 0.1
CTS_SETTINGS = $(ROW_STACK_WIDEN_RATIO) $(ROW_STACK_POWER) $(ROW_STACK_WIDEST_RATIO) $(ROW_STACK_TAP_CUTS) $(CTS_CLUSTER_SIZE) $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_TRUNK_NDR) $(CTS_MAX_SKEW) $(CTS_EARLY_MACROS) $(HOLD_SLACK_MARGIN) $(MACRO_HOLD_SLACK_MARGIN) \
	$(SETUP_SLACK_MARGIN)

# Routing
# Decap is counted in sg13g2_decap_8 cells, since the Liberty gives no capacitance for it; 1,000 take about
# 12,700 um2, under 2% of the cell area.
DECAP_TARGET ?= 1000
# The router stops after this many iterations with its violations left, for a run that does not converge
DETAILED_ROUTE_END_ITERATION ?= 64
ROUTE_SETTINGS = $(DECAP_TARGET) $(DETAILED_ROUTE_END_ITERATION)

# Routed ECO
# Margin for the cells the ECO itself adds, whose wires it only estimates, and for the hold buffers that follow.
# It is the plan's 0.1 ns plus what the ECO's own rerouting costs: at 0.08 run21 was signed off at +0.083 ns,
# under the plan's margin.
ECO_SETUP_MARGIN ?= 0.15
# Functional ECO: nets of the start whose paths have less setup slack than this (any scene) or less hold slack,
# and every clock net, are held as special wiring while the ECO routes, so the router can move only nets with
# room to spare. Attempt 2's open routing moved a net on a path with +0.152 ns and took it to -0.137 ns.
ECO_GUARD_SETUP ?= 0.5
ECO_GUARD_HOLD ?= 0.15
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(HOLD_SLACK_MARGIN) $(MACRO_HOLD_SLACK_MARGIN) $(DETAILED_ROUTE_END_ITERATION)
# Free sites that the new logic's cluster needs, as a share of its area; rounds in which its cells move to the
# mean of what they connect to; rounds of repair on extracted wires, each routed
ECO_CLUSTER_SHARE ?= 1.5
ECO_REFINE_ROUNDS ?= 0
ECO_REPAIR_ROUNDS ?= 2
ECO_FREE_NETS ?= 0
# Macro hookups (Via4 arrays) of release 1.2 at or over this share of the EM limit (eco/release12_em_hot_spots.txt)
# get more Via4 cuts on the rest of their pin bar. eco3g took the one at (2186.08, 45.98) from 0.997 to 1.001, and
# no free spot near the anchors raised it by less than 0.22% a mW (eco/cluster_em_probe.txt).
ECO_SUPPLY_REPAIR_RATIO ?= 0.99
# Global route
# Macro hookups (Via4 arrays on an SRAM's supply pin bar) that the EM check put at or over this share of its limit
# get more Via4 arrays on the rest of the bar before the routing (flow/supply_repair.tcl). The hookups stand where
# the floorplan and grid put them, so a level's list, written by scripts/em_hot_spots.py from the check's report
# on an earlier run, holds for its later runs. pcl's comes from run23 (signoff run --only power,ir and make
# check-em's script on its currents), whose hookups read 1.033, 1.019 and 1.012.
SUPPLY_HOT_SPOTS ?= flow/pcl_supply_hot_spots.txt
SUPPLY_REPAIR_RATIO ?= 0.97
SUPPLY_SETTINGS = $(SUPPLY_REPAIR_RATIO)

FUNCTIONAL_ECO_SETTINGS = $(ECO_SETTINGS) $(ECO_GUARD_SETUP) $(ECO_GUARD_HOLD) $(ECO_CLUSTER_SHARE) $(ECO_REFINE_ROUNDS) \
	$(ECO_REPAIR_ROUNDS) $(ECO_FREE_NETS) $(ECO_SUPPLY_REPAIR_RATIO)

export DIE_AREA_UM2 DIE_AREA_LIMIT_UM2 ROW_CHANNEL OUTER_LANE_CHANNEL LANE_CHANNEL NODE_CHANNEL NORTH_BAND SOUTH_BAND STACK_SOUTH_ROWS MACRO_PLACE_HALO PDN_RAIL_STACK_PITCH PDN_TM2_WIDTH PDN_TM2_SPACING PDN_TM2_PAIR_PITCH PDN_TAP_STRAP_WIDTH PDN_SOUTH_TAP_STRAPS PDN_MACRO_TAP_ZONE PDN_SOUTH_TAP_SEAMS PDN_LANDSCAPE_FEED PDN_STRAP_OFFSET PDN_TAP_VIAS_NORTH PDN_TAP_VIAS_SOUTH ROW_STACK_TAP_CUTS ROW_STACK_NORTH_REACH ROW_STACK_SOUTH_REACH PDN_TM1_WIDTH TAP_KEEPOUT_WIDTH TAP_KEEPOUT_DEPTH TAP_KEEPOUT_EDGES PDN_MACRO_M5_WIDTH PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_ROUTABILITY_TARGET_RC_METRIC SCAN_LAST_FLOP PLACE_GUIDES
export ROW_STACK_WIDEN_RATIO ROW_STACK_POWER ROW_STACK_WIDEST_RATIO SETUP_SLACK_MARGIN REPAIR_TIMING_AT_PLACE CTS_CLUSTER_SIZE CTS_BUF_LIST CTS_ROOT_BUF CTS_TRUNK_NDR CTS_MAX_SKEW CTS_EARLY_MACROS HOLD_SLACK_MARGIN
export MACRO_HOLD_SLACK_MARGIN DECAP_TARGET DETAILED_ROUTE_END_ITERATION ECO_SETUP_MARGIN ECO_GUARD_SETUP ECO_GUARD_HOLD ECO_CLUSTER_SHARE \
	ECO_REFINE_ROUNDS ECO_REPAIR_ROUNDS ECO_FREE_NETS ECO_SUPPLY_REPAIR_RATIO SUPPLY_HOT_SPOTS SUPPLY_REPAIR_RATIO
