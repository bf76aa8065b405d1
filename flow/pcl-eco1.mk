# pcl-eco1: pcl with the register YELLOW_COUNT (eco/yellow_count.patch), laid out in full from the patched copy of
# the sources that make eco-src writes, with pcl's floorplan and settings. Read by the Makefile for BLOCK=pcl-eco1,
# before flow/settings.mk. The copy must exist before make reads this file, so run make eco-src first (make signoff
# and CI do).

ECO1_COPY := build/eco1/src
ifeq ($(wildcard $(ECO1_COPY)/design.json),)
$(error BLOCK=pcl-eco1 reads the patched copy $(ECO1_COPY): run make eco-src first)
endif

BUILD := build/pcl-eco1
DESIGN_JSON := $(ECO1_COPY)/design.json

# The views' activity comes from the patched bench
ACTIVITY_BENCH := $(CURDIR)/$(ECO1_COPY)

# Placement
# The fabric reset reaches the packet side's synchronizer under the crossing bound of 8.0 ns, which leaves about
# 0.6 ns inside the block after the AHB-Lite budget of 6.25 ns and the fabric tree's mean latency. Placed freely
# (e22a), the synchronizer's first stage went 290 um from the fab_rst_n pin, its path stayed at +0.008 ns, and the
# routed ECO's repair, which goes by the worst end, stopped there with 28 packet paths under its margin
# (-0.08 ns once routed). It is held beside the pin.
PLACE_GUIDES := u_regs.u_fab_reset_sync.first* 1786 11 1826 31

# Power grid
# The tap vias and tap stacks of run20 and run21, with which e22b was judged: its rails and row stacks read 0.974
# at worst (the change that run22 needed would place the cells anew)
PDN_TAP_VIAS_NORTH := 0 100
PDN_TAP_VIAS_SOUTH := 60 120
ROW_STACK_TAP_CUTS := 30

# Global route
# e22b's EM check put one macro hookup, the VDD Via4 array at (2186.08, 45.98), at 1.003 of the limit
SUPPLY_HOT_SPOTS := flow/pcl-eco1_supply_hot_spots.txt
