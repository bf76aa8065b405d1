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
FLOORPLAN_SETTINGS = $(DIE_AREA_UM2) $(LANE_CHANNEL) $(NODE_CHANNEL) $(NORTH_BAND) $(SOUTH_BAND) $(STACK_SOUTH_ROWS) $(MACRO_PLACE_HALO)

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
# TopMetal1 strap width: 8 um halves the straps' resistance and doubles the macros' Via4 arrays, whose edge rails
# near the taps carried 3.7 times half the limit with 4 um (run13); row stacks keep ten cuts a level
PDN_TM1_WIDTH ?= 8.0
PDN_SETTINGS = $(PDN_TM1_WIDTH) $(PDN_RAIL_STACK_PITCH) $(TAP_KEEPOUT_WIDTH) $(TAP_KEEPOUT_DEPTH) $(TAP_KEEPOUT_EDGES) $(PDN_MACRO_M5_WIDTH)

# Global placement
PLACE_DENSITY ?= 0.70
GPL_TIMING_DRIVEN ?= 1
GPL_ROUTABILITY_DRIVEN ?= 1
# The placer swells cells until routes use 70% of the tracks: the tree, its trunk rule and the repairs after
# placement take much of the rest in the lane channels.
GPL_ROUTABILITY_TARGET_RC_METRIC ?= 0.7
PLACE_SETTINGS = $(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(GPL_ROUTABILITY_TARGET_RC_METRIC)

# Repair and detailed placement
SETUP_SLACK_MARGIN ?= 0.1
REPAIR_TIMING_AT_PLACE ?= 1
DETAIL_PLACE_SETTINGS = $(SETUP_SLACK_MARGIN) $(REPAIR_TIMING_AT_PLACE)

# Clock tree
CTS_CLUSTER_SIZE ?= 8
CTS_BUF_LIST ?= sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUF ?= sg13g2_buf_16
CTS_TRUNK_NDR ?= 1
CTS_MAX_SKEW ?= 0.45
CTS_EARLY_MACROS ?= 0.3
HOLD_SLACK_MARGIN ?= 0.05
MACRO_HOLD_SLACK_MARGIN ?= 0.1
CTS_SETTINGS = $(CTS_CLUSTER_SIZE) $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_TRUNK_NDR) $(CTS_MAX_SKEW) $(CTS_EARLY_MACROS) $(HOLD_SLACK_MARGIN) $(MACRO_HOLD_SLACK_MARGIN) \
	$(SETUP_SLACK_MARGIN)

# Routing
# Decap is counted in sg13g2_decap_8 cells, since the Liberty gives no capacitance for it; 1,000 take about
# 12,700 um2, under 2% of the cell area.
DECAP_TARGET ?= 1000
# The router stops after this many iterations with its violations left, for a run that does not converge
DETAILED_ROUTE_END_ITERATION ?= 64
ROUTE_SETTINGS = $(DECAP_TARGET) $(DETAILED_ROUTE_END_ITERATION)

# Routed ECO
# Margin for the cells the ECO itself adds, whose wires it only estimates, and for the hold buffers that follow:
# with 0.03 a path to a rule register that the ECO had left at +0.045 ns came out at +0.001 ns in sign-off (run09
# trials), so the margin covers that 0.044 ns with some to spare
ECO_SETUP_MARGIN ?= 0.08
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(HOLD_SLACK_MARGIN) $(MACRO_HOLD_SLACK_MARGIN) $(DETAILED_ROUTE_END_ITERATION)

export DIE_AREA_UM2 LANE_CHANNEL NODE_CHANNEL NORTH_BAND SOUTH_BAND STACK_SOUTH_ROWS MACRO_PLACE_HALO PDN_RAIL_STACK_PITCH PDN_TM1_WIDTH TAP_KEEPOUT_WIDTH TAP_KEEPOUT_DEPTH TAP_KEEPOUT_EDGES PDN_MACRO_M5_WIDTH PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN GPL_ROUTABILITY_TARGET_RC_METRIC
export SETUP_SLACK_MARGIN REPAIR_TIMING_AT_PLACE CTS_CLUSTER_SIZE CTS_BUF_LIST CTS_ROOT_BUF CTS_TRUNK_NDR CTS_MAX_SKEW CTS_EARLY_MACROS HOLD_SLACK_MARGIN
export MACRO_HOLD_SLACK_MARGIN DECAP_TARGET DETAILED_ROUTE_END_ITERATION ECO_SETUP_MARGIN
