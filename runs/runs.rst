Layout runs
===========

Every run below starts from the netlist of the RTL state named in the second column. ``HEAD`` is commit
a6ce044, whose RTL hashes to 426cf93d (31,461 cells). ``rtl a252f26a`` is the RTL work tree with the first
long-path fixes in the lane and policer (28,860 cells, 10,479 registers), and ``rtl 428066f1`` a later state
of it (28,861 cells, 10,456 registers). The RTL hash is the SHA-256 of the
``rtl/`` lines in the synthesis stamp, cut to eight digits.

Timing is at the slow corner for setup and the fast corner for hold, with ideal clocks up to detailed
placement and propagated clocks after the tree. Overflow is the global router's total over the layer reserves
(tracks), at placement unless the stage column names the post-tree route. The reserves hold back 40% of the
Metal2 and Metal3 tracks and 15% of Metal4 and Metal5 from the global router (flow/route_layers.tcl), so that
the detailed router keeps room for pin access and for the detours round the row via stacks; overflow over them
uses up that room. Edges over full capacity are gcell edges with more routes than tracks, which the global
router reports as edges without free tracks and which stop the flow before detailed routing. Area is the design
area that the place-and-route tool reports (macros included), and utilization is the specification's (cells over
the core less macros and halos, from ``make check-floorplan``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow over reserves
     - Edges over full capacity
     - DRC
     - Area (um2)
     - Utilization
   * - run01 first placement (R7)
     - HEAD
     - detailed placement
     - -1.71
     - -55.19
     - not run
     - 21,237
     - not read
     - not run
     - 4,417,549
     - 34.9%
   * - run02 lane channels 136 um (R9)
     - HEAD
     - detailed placement
     - -0.49
     - -5.75
     - not run
     - 14,886
     - not read
     - not run
     - 4,417,160
     - 31.5%
   * - run03 lane fences (failed)
     - HEAD
     - detailed placement, no scan stitch
     - -2.15
     - not read
     - not run
     - 41,256
     - not read
     - not run
     - not read
     - not read
   * - run04 reserves, row stacks, repair
     - rtl a252f26a
     - detailed placement
     - 0.00
     - 0.00
     - not run
     - 32
     - not read
     - not run
     - 4,403,079
     - 31.0%
   * - run05 routability aim 0.7
     - rtl a252f26a
     - post-tree global route
     - 0.21
     - 0.00
     - 0.05
     - 33
     - 0
     - not run
     - 4,417,396
     - 31.5%
   * - first routed run (in run06)
     - rtl a252f26a
     - final, GDS, sign-off groups
     - 0.20
     - 0.00
     - 0.03
     - 30
     - 0
     - 0
     - 4,467,659
     - 31.5%
   * - run06 routed
     - rtl 428066f1
     - final, GDS, sign-off groups
     - 0.08
     - 0.00
     - 0.07
     - 91
     - 0
     - 1
     - 4,480,947
     - 31.2%
   * - run07 pd3, strap trees, stacks at 40 um
     - before e82e0df
     - final, GDS, sign-off groups
     - 0.19 (sign-off -0.15)
     - 0.00
     - 0.10
     - 404
     - 0
     - 0
     - 4,473,766
     - not read
   * - run07 pd3-ci, repair margins
     - e82e0df
     - final, GDS, routing, antenna, slack
     - 0.04 (sign-off -0.007)
     - 0.00
     - 0.06
     - 280
     - 0
     - 0
     - not read
     - not read
   * - run08 routed ECO, north tap straps
     - 772aabc
     - whole sign-off, SIGNOFF PASS
     - 0.085
     - 0.00
     - 0.048
     - 325
     - 0
     - 0
     - 4,467,161
     - 33.1%
   * - run09 wide row stacks, tap pair 6 um apart
     - 772aabc
     - whole sign-off, SIGNOFF PASS
     - 0.088
     - 0.00
     - 0.068
     - 406
     - 0
     - 0
     - 4,472,733
     - 33.3%
   * - run10 trial A, portrait at 5.6 mm2
     - 772aabc
     - global route
     - 0.14
     - 0.00
     - 0.04
     - 5,456
     - 0
     - not run
     - not read
     - 57.5% placed
   * - run10 trial B, landscape lane stacks
     - 772aabc
     - clock tree, stopped
     - 0.02
     - 0.00
     - not read
     - 52,809 at placement
     - not read
     - not run
     - not read
     - not read
   * - run10 trial C, middle stack
     - 772aabc
     - detailed route
     - 0.09
     - 0.00
     - -0.64
     - 3,325
     - 0
     - 0
     - not read
     - 57.8% placed
   * - run10 trial C2, stack to the top edge
     - 772aabc
     - clock tree, stopped
     - 0.08
     - 0.00
     - not read
     - 8,750 at placement
     - not read
     - not run
     - not read
     - not read
   * - run10 closure, trial C at peak power
     - 772aabc
     - GDS, slack, ir, power, routing, antenna
     - 0.10
     - 0.00
     - 0.07
     - 3,148
     - 0
     - 0
     - not read
     - 61.0%
   * - run11 unbroken straps, tap boxes
     - 772aabc
     - routed ECO, stopped
     - not read
     - not read
     - not read
     - 9,081
     - 0
     - 1
     - not read
     - 57.1% placed
   * - run12 unbroken straps, 6 threads
     - 772aabc
     - GDS, slack, ir, power, routing, antenna
     - -0.022
     - -0.02
     - -0.019
     - 4,995
     - 0
     - 0
     - not read
     - 61.3%
   * - run13 south tap boxes, 6 threads
     - 772aabc
     - GDS, slack, ir, power, routing, antenna
     - 0.096
     - 0.00
     - 0.081
     - 3,828
     - 0
     - 0
     - not read
     - 61.8%
   * - run14 8 um straps
     - 772aabc
     - whole sign-off
     - 0.133
     - 0.00
     - 0.099
     - 8,284
     - 0
     - 0
     - not read
     - 61.7%
   * - run15 grid: 13 um TopMetal1, tap vias, sized stacks
     - 772aabc
     - GDS, power, ir
     - 0.08 (flow)
     - 0.00
     - 0.09 (flow)
     - 13,272
     - 0
     - 0
     - not read
     - not read
   * - run16 south tap straps, macro tap boxes
     - 772aabc
     - GDS, power, ir
     - 0.08 (flow)
     - 0.00
     - 0.09 (flow)
     - 13,192
     - 0
     - 0
     - not read
     - not read
   * - run18 landscape feeds, lateral straps off the macros
     - 772aabc
     - GDS, power, ir
     - 0.08 (flow)
     - 0.00
     - 0.11 (flow)
     - 14,510
     - 0
     - 0
     - not read
     - not read
   * - run19 30-cut stacks for the heaviest loads, final
     - 772aabc
     - whole sign-off
     - 0.013
     - 0.00
     - 0.075
     - 14,112
     - 0
     - 0
     - not read
     - 61.1%
   * - run20 extraction and port budgets as sign-off's, final
     - 772aabc
     - whole sign-off
     - 0.120
     - 0.00
     - 0.112
     - 14,112
     - 0
     - 0
     - not read
     - 61.2%
   * - run21 the AHB repair, fab_rst_n at 6.25 ns, final
     - 8133a63
     - slack and electrical checks
     - 0.083
     - 0.00
     - 0.081
     - 14,705
     - 0
     - 0
     - not read
     - not read
   * - run22 the routed ECO repairs to 0.15 ns, final
     - 8133a63
     - whole sign-off, EM check failed (1.072)
     - 0.149
     - 0.00
     - 0.081
     - 14,705
     - 0
     - 0
     - not read
     - 61.5%
   * - run23 tap vias out to 150 and 200 um, 31-cut north tap stacks, final
     - 8133a63
     - power and IR checks, EM check failed (1.033)
     - 0.12 (flow)
     - 0.00
     - 0.10 (flow)
     - 15,879
     - 0
     - 0
     - not read
     - not read
   * - run24 run23 with the supply via repair after routing (no room: the same DEF)
     - 8133a63
     - GDS
     - 0.12 (flow)
     - 0.00
     - 0.10 (flow)
     - 15,879
     - 0
     - 0
     - not read
     - not read
   * - run25 the supply via repair before routing (overlapping cuts)
     - 8133a63
     - GDS, 690 router markers
     - 0.16 (flow)
     - 0.00
     - 0.08 (flow)
     - 16,524
     - 0
     - 690
     - not read
     - not read
   * - run26 the repair stopping short of a bar's other arrays, final (release 1.6)
     - 8133a63
     - whole sign-off
     - 0.116
     - 0.00
     - 0.109
     - 16,443
     - 0
     - 0
     - not read
     - 61.6%

The timing of run05 is after the tree with placement wires. That of the routed runs is on extracted wires
after detailed routing, in the functional mode, and their overflow is that of the last global-route pass
(every edge with free tracks left). The timing of run08, run09 and run10 to run14 is sign-off's own, that of
the run10 trials the flow's at global route; run15 to run18 give the flow's own figures after the routed ECO
(marked flow). Utilization from run10 on is of the routed layout unless marked placed. The run10 trials and
run10 to run20 are at the 5.6 mm2 outline (2,992.80 x 1,870.26 um). From run20 on the flow extracts as
sign-off does, and its final figures agree with sign-off's within 5 ps on sign-off's worst endpoints
(runs/run20_correlation.rst). run17, a trial layout in a build folder of
its own, is in runs/run15_grid.rst.

ECO runs
--------

The functional ECO of YELLOW_COUNT ran on run20's routed layout (release 1.2), and its rules stay outside the build
(flow/functional_eco.mk, at commit bbaad66). Setup is at the slow corner on
extracted wires; cells and nets are counted against release 1.2's DEF, by sign-off's frozen check for eco1 and
eco3g and by ``scripts/def_changes.py`` for the others (eco2 on the branch ``eco-attempt2``). The goals are at
most 300 cells added, no start cell removed, resized or moved and at most 600 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Run
     - Method
     - Setup (ns)
     - Added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - eco1
     - attempt 1: cones of the flat resynthesis copied in (release 1.3)
     - 0.026
     - 704
     - 350
     - 10
     - 8
     - 2,734
   * - eco2b
     - attempt 2: module beside the frozen logic, held routing
     - -0.280
     - 293
     - 0
     - 0
     - 0
     - 841
   * - eco2h
     - attempt 2: module beside the frozen logic, open routing
     - -0.137
     - 347
     - 0
     - 0
     - 0
     - 1,683
   * - eco3g
     - attempt 3: counter with carries from its registers, nets of little slack held while routing, two repair
       rounds; fails the supply EM limit (1.001), not released
     - 0.029
     - 334
     - 0
     - 0
     - 0
     - 1,502
   * - eco3r
     - attempt 3: as eco3g, cluster kept to spots where the EM probe allows it
     - -0.254
     - 288
     - 0
     - 0
     - 0
     - 1,457
   * - eco3u
     - attempt 3: eco3g with Via4 arrays added at the macro hookup near the EM limit after the routing (release
       1.4)
     - 0.029
     - 334
     - 0
     - 0
     - 0
     - 1,503
   * - eco3h
     - attempt 3: as eco3g with a cluster for four times its area
     - -0.001
     - 281
     - 0
     - 0
     - 0
     - 1,253

The other eco2 runs are in runs/eco2_yellow_count.rst, and the other eco3 runs in runs/eco3_yellow_count.rst.

eco4 is the same ECO on run21 and eco4b the same with the start nets of failing paths freed for new buffers
(``ECO_FREE_NETS=1``); both ended at -1.249 ns (runs/ahb_repair_layouts.rst) and were not counted. From release
1.6 on pcl-eco1 is laid out in full (``make gds BLOCK=pcl-eco1``, 28,942 synthesized cells):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - Hold (ns)
     - Overflow, placement / after the tree
     - DRC
     - Utilization (routed)
   * - e22a
     - run22's flow on the patched sources
     - GDS, slack check
     - -0.080
     - +0.110
     - 4,667 / 13,316
     - 0
     - not read
   * - e22b
     - the packet side's fabric-reset synchronizer held beside the fab_rst_n pin
     - whole sign-off, EM check failed (1.003)
     - +0.158
     - +0.065
     - 7,839 / 15,929
     - 0
     - 61.6%
   * - e22c
     - e22b with the supply via repair after routing (312 cuts), sign-off stopped for e22d
     - GDS
     - +0.16 (flow)
     - +0.07 (flow)
     - 7,839 / 15,929
     - 0
     - not read
   * - e22d
     - the supply via repair before routing (release 1.6)
     - whole sign-off
     - +0.078
     - +0.080
     - 7,839 / 16,323
     - 0
     - 61.4%

The one-slice derivative pcl-s1 (``make gds BLOCK=pcl-s1``, 20,519 synthesized cells) is built on arrangement D
of runs/s1_01_arrangements.rst. Setup and hold are sign-off's where it ran, else the flow's (marked). Overflow
is the global router's total at placement and after the tree; every post-tree route left free tracks on every
gcell edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - Hold (ns)
     - Overflow, placement / after the tree
     - DRC
     - Utilization (routed)
   * - s1a
     - first pass, 3.301 mm2
     - GDS, partial sign-off
     - +0.10 (flow)
     - +0.09 (flow)
     - 2,536 / 3,450
     - 0
     - 64.9%
   * - s1b
     - 3.354 mm2, wider outer lane channels and row channel, macro ties
     - GDS, sign-off
     - +0.123
     - +0.109
     - 1,103 / 7,775
     - 0
     - 61.7%
   * - s1c
     - south taps at the lane row's seams, every macro rail joined near the taps
     - GDS, sign-off
     - +0.212
     - +0.107
     - 2,163 / 8,021
     - 0
     - 62.1%
   * - s1d
     - TopMetal1 straps 13.5 um (SIGNOFF PASS)
     - GDS, sign-off
     - +0.043
     - +0.105
     - 2,945 / 4,529
     - 0
     - 61.5%
   * - s1e
     - profile register held above the profile table, routed repair to 0.15 ns, sixteenth chain ends on
       ``u_ahb.req_write``
     - GDS
     - -0.11 (flow)
     - +0.08 (flow)
     - 3,105 / 3,063
     - 0
     - not measured
   * - s1f
     - s1e, the repair's price of area lowered (dropped)
     - GDS
     - -0.11 (flow)
     - +0.08 (flow)
     - 3,105 / 3,063
     - 0
     - not measured
   * - s1g
     - s1e, a second setup repair in the routed ECO (SIGNOFF PASS, release 1.5)
     - GDS, sign-off
     - +0.163
     - +0.093
     - 3,105 / 3,063
     - 0
     - 61.8%
   * - s1h
     - s1g's flow on the AHB repair, fab_rst_n at 6.25 ns (release 1.6)
     - GDS, sign-off
     - +0.116
     - +0.082
     - 3,269 / 4,136
     - 0
     - 61.5%

Records
-------

* ``run01_first_placement.rst``, the outline and the first placement (review finding R7)
* ``run02_lane_channels.rst``, congestion in the lane channels before their width was fixed (R9)
* ``run03_lane_fences.rst``, region constraints for the lane logic, which made congestion worse
* ``run04_reserves_and_stacks.rst``, track reserves, row via stacks and setup repair at placement
* ``run05_routability.rst``, the placer's routability aim against the clock tree's wires
* ``run06_routed.rst``, clock tree, routing, GDS and the sign-off groups
* ``run06_signoff.rst``, the sign-off groups on both routed runs
* ``run07_signoff_fixes.rst``, strap trees, pin knots, antennas and the row stacks
* ``run08_signoff.rst``, the routed ECO, the north tap straps and the whole sign-off
* ``run09_signoff.rst``, wide row stacks, the north tap pair 6 um apart, the ECO margin and the whole sign-off
* ``run10_arrangements.rst``, three macro arrangements for the 5.6 mm2 outline, judged at global route
* ``run11_closure.rst``, runs run10 to run14: the grid at the sustained peak and the whole sign-off
* ``run15_grid.rst``, grid trials and runs run15 to run19: the supply grid under the EM limit and the whole
  sign-off
* ``run20_correlation.rst``, the flow's timing against sign-off's path by path, its two causes, and run20
* ``eco1_yellow_count.rst``, the functional ECO of YELLOW_COUNT on run20's routed layout, signed off as pcl-eco1
* ``eco2_yellow_count.rst``, the second attempt at that ECO, with the frozen logic kept, which missed setup and
  was not adopted
* ``eco3_yellow_count.rst``, the third attempt, with the frozen logic kept and the nets of little slack held
  while it routes; eco3g met setup but failed the supply EM limit by 0.1%, and eco3u, with a supply via repair,
  is release 1.4
* ``s1_01_arrangements.rst``, pcl-s1's trial synthesis and four arrangements judged at placement
* ``s1_02_first_pass.rst``, pcl-s1's runs s1a to s1d: the first full pass, the review's fixes, the grid trials
  for supply EM and the signed-off layout
* ``s1_03_policer_margin.rst``, pcl-s1's runs s1e to s1g: the policer path of s1c and s1d read side by side,
  the profile register's guide and the routed repair that reached the margin of 0.1 ns
* ``s1_04_decks.rst``, the kit's extra DRC and density rules on pcl-s1's layouts
* ``ahb_repair_layouts.rst``, the AHB repair at every level: runs run21 to run26, pcl-eco1's ECO on run21 and its
  full layouts e22a to e22d, s1h, and the grid trials for pcl's supply EM
* ``ci_times.rst``, CI's step times before and after the new order of its groups
* ``mutant_draws.rst``, sign-off's mutant draws with seeds 2 and 3 on pcl and pcl-s1, their survivors and the
  tests that now catch them

The pictures are made by ``make picture`` (cells over the layout, drawn by the open tool from a stage's DEF)
and ``make congestion-map`` or ``scripts/congestion_map.py`` (congestion or cell density over the macro
outlines). The pictures of run01 were drawn before the picture resolution was lowered and were shrunk with
ImageMagick (``convert -resize 900x -colors 64``), as was s1d's (``make picture-final BLOCK=pcl-s1``);
``run20_final_layout_small.png``, the README's, is run20's picture shrunk with ``convert -resize 640x -colors
64``.
