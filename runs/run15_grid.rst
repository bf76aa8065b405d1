run15 to run19: a supply grid under the EM limit at the sustained peak
======================================================================

run14 signed off with the supply EM check open at 2.39 times half the LEF limit (runs/run11_closure.rst). These
runs rebuild the grid, on the same RTL (772aabc), floorplan (trial C of runs/run10_arrangements.rst), outline
and flow settings outside the grid, until the EM check passes on every supply layer at 1.25 times the
sustained peak. Each grid idea was first judged by a grid trial on a routed layout, and only the ideas that a
trial supported went into a layout run.

Grid trials
-----------

``make grid-trial TRIAL=NAME TRIAL_ODB=LAYOUT TRIAL_POWER=TABLE`` (scripts/grid_trial) takes a routed
layout, removes its supply wires and builds the grid of ``flow/grid.tcl`` again with the settings in the
environment; the cells and signal wires stay. Both nets are then analysed by the open tool's static grid
analysis, the one that sign-off runs, with every instance's power from a sign-off power table and sources of
10 um squares at the ten taps (scripts/grid_em.tcl), and the EM check judges the currents. A trial takes about
two minutes with 4 threads. The analysis of the place-and-route tool itself was not used: on run14's layout it
gave 21,483 Metal1 segments where sign-off's gives 549,566, and 0.78% of drop against 0.47% (tools/README.rst).

Trial t0 rebuilt run14's grid unchanged on run14's layout with run14's powers and gave the EM report of run14's
sign-off line for line (worst 2.390, Via4, the same ten worst), so the trials judge a grid as sign-off does.
Trials t0 to t6 ran on run14's layout with run14's powers, t7 to t16 on run15's with run15's, t17 to t23 on
run16's and t24 and t25 on run18's, each with its own run's powers. A trial name ending in ``f`` was judged
with the check's finger bound (see below); the others without it.

.. list-table:: Worst ratio to half the LEF limit at 1.25 x peak, and items over 0.9 and 1.0 (a row stack
   counted once), by scripts/trial_table.py
   :header-rows: 1

   * - Trial
     - Grid (changes from the row above unless said)
     - Metal1
     - Via1
     - Via4
     - TopVia1
     - Worst
     - > 0.9
     - > 1.0
   * - t0
     - run14's grid
     - 1.712
     - 2.066
     - 2.390
     - 1.329
     - 2.390
     - 347
     - 244
   * - t0b
     - north tap straps 30 um (Slt.c.TM2)
     - 1.712
     - 2.209
     - 2.368
     - 1.329
     - 2.368
     - 357
     - 251
   * - t1
     - each SRAM rail joined through one array
     - 1.697
     - 2.125
     - 2.895
     - 0.969
     - 2.895
     - 487
     - 376
   * - t2, t2c
     - TopMetal2 20 um wide
     - analysis stopped
     -
     -
     -
     -
     -
     -
   * - t2b
     - t0b with TopMetal1 13 um
     - 1.500
     - 2.218
     - 2.218
     - 1.345
     - 2.218
     - 357
     - 237
   * - t3a
     - t0b with the straps 16 um from the core edge
     - 1.764
     - 1.906
     - 2.055
     - 1.282
     - 2.055
     - 276
     - 157
   * - t3b
     - t0b with no tap via within 60 um of a tap
     - 1.466
     - 1.963
     - 2.538
     - 1.113
     - 2.538
     - 306
     - 203
   * - t4
     - offset 16, no tap via within 60 um, TopMetal1 13 um
     - 1.091
     - 1.379
     - 1.882
     - 0.431
     - 1.882
     - 122
     - 70
   * - t4b
     - t4 with 100 um
     - 1.354
     - 1.541
     - 1.913
     - 0.469
     - 1.913
     - 140
     - 81
   * - t4c
     - t4 with TopMetal1 8 um
     - 1.425
     - 1.663
     - 2.197
     - 1.103
     - 2.197
     - 221
     - 125
   * - t5
     - t4 and row stacks sized by each cell's mean power, over 0.5
     - 1.072
     - 1.358
     - 1.881
     - 0.431
     - 1.881
     - 61
     - 44
   * - t6
     - t5 and 30-cut stacks beside the north taps (run15's grid)
     - 1.170
     - 1.149
     - 1.879
     - 0.430
     - 1.879
     - 55
     - 32
   * - t7
     - south tap straps widened (VDD 15.3 um, VSS 30 um)
     - 1.212
     - 1.039
     - 1.752
     - 0.466
     - 1.752
     - 35
     - 20
   * - t8
     - t7r with single-cut tap vias 60 to 120 um from every tap
     - 1.474
     - 1.240
     - 1.435
     - 0.485
     - 1.474
     - 59
     - 43
   * - t9b
     - t7 with those single cuts at the south taps only
     - 1.227
     - 1.053
     - 1.336
     - 0.452
     - 1.336
     - 33
     - 16
   * - t10b
     - t9b with single cuts within 100 um of the north taps
     - 1.034
     - 0.976
     - 1.459
     - 0.494
     - 1.459
     - 22
     - 9
   * - t11c
     - t10b, no SRAM hookup within 200 x 120 um of a tap
     - 1.041
     - 1.043
     - 1.165
     - 0.428
     - 1.165
     - 17
     - 5
   * - t12a
     - t10b with single TopVia1 cuts on the portrait macros' stacks
     - 1.155
     - 1.176
     - 1.246
     - 2.119
     - 2.119
     - 345
     - 246
   * - t13, t13b, t13c
     - TopMetal2 pairs 40 or 48 um apart
     - analysis stopped
     -
     -
     -
     -
     -
     -
   * - t14b
     - t11c with the box 200 x 200 um, and 30-cut stacks beside the south boxes (run16's grid)
     - 1.043
     - 0.964
     - 1.061
     - 0.431
     - 1.061
     - 17
     - 4
   * - t16
     - t14b, landscape macros fed within 250 um of their middle, tap stacks out to 260 um
     - 1.022
     - 0.955
     - 1.000
     - 0.426
     - 1.022
     - 14
     - 2
   * - t17r
     - t16 on run16's layout and powers
     - 1.102
     - 1.411
     - 1.411
     - 0.424
     - 1.411
     - 16
     - 6
   * - t20
     - t17r, stacks sized at each cell's 95th-percentile power over 0.9, lateral straps off the macros (run18's grid)
     - 1.106
     - 0.955
     - 0.996
     - 0.337
     - 1.106
     - 16
     - 4
   * - t20f
     - t20 judged with the finger bound
     - 1.034
     - 0.955
     - 0.996
     - 0.337
     - 1.034
     -
     -
   * - t22f
     - t20f with one row of tap via cuts 100 to 160 um from the north taps
     - 0.903
     - 0.988
     - 1.052
     - 0.356
     - 1.052
     - 5
     - 2
   * - t23f
     - t22f, no tap via where a strap runs on over a macro within 200 um
     - 1.522
     - 1.129
     - 1.148
     - 0.388
     - 1.522
     - 60
     - 32
   * - t24f
     - run18's grid and 30-cut stacks over 1.8 of the limit, on run18's layout (run19's grid)
     - 0.987
     - 0.901
     - 0.995
     - 0.336
     - 0.995
     - 8
     - 0
   * - t25bf
     - t24f with one row of tap via cuts 120 to 200 um from the south taps
     - 1.002
     - 0.913
     - 0.971
     - 0.329
     - 1.002
     - 5
     - 1

The other trials each varied one distance, ratio or edge of a row above: t5b (ratio 0.35), t9 and t9c (single
cuts at every tap, or out to 180 um), t10 and t10c (north single cuts within 60 um, or none within 30 um and
single cuts to 90 um), t11a and t11b (hookup boxes of 120 x 120 and 160 x 160 um), t12b (t12a with t11c's
boxes), t14 (t11c with the 30-cut stacks beside the south boxes), t15 and t15b (landscape feeds within 250 or 150 um), t17a and
t17b (95th-percentile powers over 0.7 or 0.5), t18b (t17a with the lateral straps off), t21a and t21b (north
single cuts out to 140 or 120 um), t22b (one row out to 180 um at the south taps too), t23b (t23 with the north
row to 140 um) and t25a and t25c (south single cuts to 200 um; hookup boxes 240 um wide). Their figures, as
scripts/trial_table.py gives them (a name ending in ``f`` judged with the finger bound)::

   trial      Metal1     Via1     Via4  TopVia1    worst   >0.9   >1.0
   t5b         1.014    1.358    1.881    0.431    1.881     55     41
   t9          1.187    1.081    1.503    0.509    1.503     45     18
   t9c         1.252    1.074    1.490    0.504    1.490     31     17
   t10         1.191    0.975    1.358    0.460    1.358     29     15
   t10c        1.048    0.983    1.422    0.481    1.422     27      9
   t11a        1.059    0.998    1.371    0.478    1.371     26      9
   t11b        0.952    1.048    1.316    0.504    1.316     22     10
   t12b        1.159    1.167    1.167    2.021    2.021    318    216
   t14         1.041    0.960    1.165    0.429    1.165     19      4
   t15         1.042    0.960    1.001    0.426    1.042     14      2
   t15b        1.042    0.958    1.001    0.425    1.042     14      2
   t17a        1.101    0.971    0.997    0.424    1.101     13      4
   t17b        1.111    0.978    0.997    0.424    1.111     13      4
   t18b        1.104    0.970    0.996    0.337    1.104     16      4
   t21af       0.977    0.991    1.058    0.358    1.058      9      2
   t21bf       0.888    0.972    1.027    0.347    1.027      9      1
   t22bf       0.859    0.830    1.133    0.383    1.133      5      2
   t23bf       1.411    1.193    1.194    0.374    1.411     58     30
   t25af       1.016    0.921    0.985    0.333    1.016      8      2
   t25cf       0.978    0.886    1.462    0.495    1.462     12      4

t10 read a lower worst than t10b (1.358 against 1.459) but had more items over the limit (15 against 9), and
t21b a lower worst than t20f (1.027 against 1.034) by moving the hottest place from a Metal1 rail to a south
macro's arrays; the rows kept in the table led to the grid of run19.

What the trials showed
----------------------

**The grid analysis joins a pin's shapes with no resistance.** In t1 every rail of a lane macro was joined to
the grid through one via array only; the arrays got worse, not better. The arrays of one single-port macro
carried 26.3 mA in all where the macro draws 7.2 mA: the analysis joins all shapes of a supply pin through the
instance without resistance, so a macro passes grid current through itself, in at the arrays where the grid is
highest and out where it is lowest. The same holds for a standard cell: a delay cell drawing no power had
0.115 mA in one of its 0.26 um supply pin fingers, in at a node with only that segment and out at another node
of the same pin (the current files list no segment that closes the loop). Every hot macro array of run14 was
such a through-current. It depends only on how far the grid's voltage varies over the macro, so more cuts do
not help (t12a: single TopVia1 cuts reached 2.1), and the fixes flatten the grid over each macro and keep the
macros' hookups away from the taps.

**TopMetal1 at 13 um**, 65% of the layer's density (70% at most), flattens the grid north-south: the macro
arrays over 0.9 of the limit fell from 82 to 33 (t2b). TopMetal2 could not be changed: with 20 um straps, or pairs 40 or 48 um
apart, the grid analysis stopped with ``map::at`` (t2, t2c, t13 to t13c), on the flow's grid as on the
trial's, so the pairs stay 10 um wide and 60 um apart.

**Straps 16 um from the core edge** give every lane channel's rails two stacks of each net. At 10 um two of the
three VDD straps over channels chB and chA' lay over the channel's edges, short of the rails (t3a).

**Tap vias.** A tap's current went down into the TopMetal1 strap under it at once, so that strap stood higher
than its neighbours and the top rows' rails carried the difference. With no TopVia2 on the tap straps within 60
um of a south tap and single cuts out to 120 um, and single cuts within 100 um of a north tap, the current
spreads along the 30 um tap straps first (t4, t9b, t10b). Single cuts reaching farther, or tapered rings,
moved current from one edge's taps to the other's and did not lower the worst (t8, t21, t22, t25).

**Macro hookups near taps.** Within 200 x 200 um of a tap no SRAM rail is joined to the grid where the rail
has another array outside that box (t11c, t14b). Over each landscape macro the Metal5 straps take their
current from TopMetal1 only within 250 um of the macro's middle, where the grid over it is flattest: its
arrays went from 1.06 to 0.84 (t15). Joining portrait macros' rails only where the grid is flat was not done:
each rail stays joined at every strap outside the boxes.

**Row stacks sized by load.** After the tree, each ten-cut row stack gets 20 cuts where the cells on its rails,
each at the power that 95% of its kind stay under, would draw more than 0.9 of its limit, and 30 cuts over 1.8
(``widen_loaded_stacks`` in flow/row_stacks.tcl, cell powers in flow/cell_power.tsv generated from run16's
sign-off by scripts/cell_power_table.py). With each kind's mean power, run16 left a ten-cut stack at 1.41
under a cluster of repair inverters on a busy net, each drawing ten times its kind's mean; at the 95th
percentile run18 left a 20-cut one at 1.15 under a row of port buffers at the south-west corner, which the
30-cut tier took to 0.84 (t24f). Stacks next to the taps get 30 cuts: within 260 um of a north tap and 160 um
of the top edge, and within 100 um beyond a south tap's row-free box.

**Lateral straps off the macros.** The lateral Metal5 pass had laid straps across the portrait lane macros on a
few rows, where they joined nothing below. Their TopVia1 arrays stood next to the macros' own stacks, the
analysis merged the two arrays' nodes, and the check found the macros' arrays with no segment (169 in run14).
Those pieces and their 979 arrays are gone.

**Cell pin fingers.** From t20 on, the Metal1 items over the limit were all on cell supply pin fingers next to
the taps' widened stacks. The EM check now takes sign-off's power table (``make check-em`` passes it) and judges
a Metal1 segment with an end on a cell's pin outside the rails at the lesser of its current and its cell's whole
supply current; the report counts these segments and gives the largest ratio of the analysis' own current on
one (``finger segments judged ...``). tests/em shows the bound holding for an idle cell and the check failing
for a cell that draws 1 mW, and without the table. The macros' arrays are not bounded that way: their
through-current is judged as the analysis gives it.

Layout runs
-----------

Each run was built with ``make gds picture-final NUM_THREADS=8`` in ``build/pcl`` and judged with
``signoff run signoff/pcl.toml --only power,ir`` in an output folder of its own and the EM check on that run's
currents (with the finger bound from run18 on).

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Grid
     - Flow setup / hold (ns)
     - Overflow
     - Markers
     - IR drop
     - EM worst
   * - run15
     - 3759663
     - t6
     - +0.08 / +0.09
     - 13,272
     - 0
     - not read
     - 1.880 (run14's powers)
   * - run16
     - 0cf503d
     - t14b
     - +0.08 / +0.09
     - 13,192
     - 0
     - 0.40% / 0.35%
     - 1.414
   * - run18
     - b8d501f
     - t20
     - +0.08 / +0.11
     - 14,510
     - 0
     - 0.41% / 0.41%
     - 1.145
   * - run19
     - ea5e9eb
     - t24
     - +0.11 / +0.11
     - 14,112
     - 0
     - 0.40% / 0.40%
     - 0.996

run17 was a trial layout of t16's grid in a build folder of its own (+0.06 / +0.12 ns, 13,767 tracks, no
marker), not analysed. Overflow is the last global-route pass's, every edge with free tracks left; markers are
those of detailed routing and the routed ECO.

The sign-off's own layout figures differ from the flow's: the flow extracts its own parasitics (runs/run11_closure.rst,
design review L11), and run19's sign-off setup slack is +0.013 ns where the flow read +0.11 ns.

.. image:: run19_final_layout.png

.. image:: run19_route_congestion.png

The congestion map is that of the global route after the tree (``route_congestion.rpt``): vertical overflow
(red) in the lane channels and in the node channels beside the middle stack, horizontal (blue) in the
stack's pin channels, as in run14, with every edge keeping free tracks. run19's grid costs about 5,800 more
tracks of overflow than run14 (14,112 against 8,284) and no detailed-routing marker.

Final sign-off of run19
-----------------------

``make signoff NUM_THREADS=8`` at commit 70eac23 on run19's build (the flow of ea5e9eb, built in
``build/pcl``; the commits between change only the sign-off configuration's crossing entry and records) ended
in SIGNOFF PASS, 30 checks passing and 4 not applicable, in the func, mbist and shift modes at the slow,
typical and fast corners:

::

   PASS  crossings    12 of 12 items passed, 145 s
   PASS  slack        63 of 63 items passed, 260 s
   PASS  power        4 of 4 items passed, 733 s
   PASS  routing      6 of 6 items passed, 801 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  drc          3 of 3 items passed, 1164 s
   PASS  lvs          11 of 11 items passed, 1185 s
   SIGNOFF PASS pcl: 30 passed; not applicable: frozen, rebuilt, levels, record

The crossing entry for the sixteenth scan chain's last flop had to name run19's flop (``u_ahb.req_addr``, 70eac23):
with run14's (``command_addr``) the check failed, and an entry with both names failed the same way, since
each name must match a crossing.

Figures of run19's sign-off: setup +0.013 ns at the slow corner (``u_mbist.bist_expect`` into lane 0's
``bist_fail`` in slice 1, a compare path across the die), hold +0.075 ns at the fast corner; 335.08 mW over
the peak window at the typical corner (by scripts/power_split: macros 201.0, clock 23.1, registers 88.1,
logic 22.8, leakage 0.022 within); static IR drop 0.40% (4.84 mV) on each rail; 1,017,891 um2 of cells.
Over the whole workload run, by the same power check with the window keys taken out (a configuration copy, in
an output folder of its own), run19 reads 142.5 mW: macros 30.0, clock 23.1, registers 76.5, logic 12.9.

The own checks (``signoff-own``), with the clock check of 4484b26:

::

   scan_shift_sim: pass, 16 chains of 653-654 flops
   xcheck_sim: pass on the RTL, and on build/pcl/checks/final.v
   ok   slow_1p08V_125C fab_clk: 109 sinks (0 SRAM clock pins) on 20 nets, insertion 0.844 to 0.866 ns, skew 0.022 ns
   ok   slow_1p08V_125C pkt_clk: 10398 sinks (50 SRAM clock pins) on 1661 nets, insertion 1.947 to 2.377 ns, skew 0.430 ns
   ok   fast_1p32V_m40C pkt_clk: 10398 sinks (50 SRAM clock pins) on 1661 nets, insertion 0.866 to 1.079 ns, skew 0.213 ns
   ok   trunk rule: all 336 clock nets above the last buffer stage on the double-width, double-spacing rule
   em_check: pass, worst ratio 0.996
   tm2_spacing: pass (closest 6.00 um, bound 5.0 um)
   utilization 61.1%: cells 1017891 um2 over 1667268 um2 of core outside 23 SRAMs and halos
   equiv: the netlist equals the RTL

The first run of the clock check failed: it counted the antenna diode beside the fab_clk port as a sink, the
earliest at 0.163 ns, and read 0.702 ns of fab_clk skew. A cell with no output is now listed in a note and is
no sink (4484b26); the check was then run again on the same layout and passes as above. The packet clock's
insertion delay at the slow corner is 2.38 ns, against 2.86 ns in run14.

The EM check, per layer, at 1.25 times the peak and against half the LEF limit:

::

   Metal1     file+finger   545736    0.995  VDD (1250.38, 1746.36)-(1252.13, 1746.36), 0.219 mA
   Via1       file           11106    0.942  VDD (2386.08, 1852.20) 30 cuts, 0.2041 mA
   Metal2     file           14211    0.113
   Via2       file           11106    0.942
   Metal3     file           14211    0.039
   Via3       file           11106    0.942
   Metal4     file           68976    0.409
   Via4       file           27299    0.996  VDD (2186.08, 45.98) 162 cuts, 1.166 mA
   Metal5     file          128262    0.257
   TopVia1    file           23420    0.337
   TopMetal1  file           62898    0.116
   TopVia2    file            4582    0.409
   TopMetal2  file           23455    0.334
   finger segments judged at their cell's current: 17047; the largest ratio of the analysis' own current on one: 1.022
   em_check: pass, worst ratio 0.996

The full table and the ten worst are in doc/supply_em.rst. Nine elements lie over 0.9, none over 1.0: the aim
of 0.9 is not reached.

Release run
-----------

On a fresh clone of commit 5faa48b, with an empty build folder and 8 threads: ``make gds`` rebuilt the layout
from synthesis to the same routed DEF as run19, byte for byte; ``signoff run signoff/pcl.toml --release`` ended
in SIGNOFF PASS (30 passed; lock, frozen, rebuilt and levels not applicable, lock because the clone has no lock
folder beside it; record 20 of 20 figures within their bounds); ``make signoff-own`` ran its 7 checks and none
failed; ``make views RUN_NAME=run19`` wrote 15 views that pass their check, stamped with commit 5faa48b. It took
27 minutes.

Not run: the kit's density rules (the block is not filled). The kit's extra DRC rules were run on run19's GDS with a copy of the configuration that sets
``decks.extra_rules = true`` and ``patience = 6`` (``signoff run COPY --only drc -j 4``, own output folder), from
06:13, beside the release run. They ended in 2,545 s with no marker in any deck, the Slt.c.TM2 marker of run14's
34.48 um north VDD tap strap included, now that no tap strap is wider than 30 um:

::

   PASS  drc          3 of 3 items passed, 2545 s
   back 0, front 0, wells 0, extra0 0, extra1 0, extra2 0, extra3 0, extra4 0, extra5 0 markers
