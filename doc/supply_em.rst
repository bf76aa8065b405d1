Cressida-PCL supply electromigration
====================================

Cressida-PCL has one 1.2 V supply, fed at ten taps on TopMetal2, five a rail.
Three sit on the north edge and two on the south edge, on the outermost strap
pairs, which are widened to spread each tap's current. From the taps the
current spreads through the TopMetal2 strap pairs and the 13 um TopMetal1
straps (one a net every 40 um) and goes down through Metal5 straps and via
stacks to the Metal1 rails of the rows and to the Metal4 supply pins of the
23 SRAM macros. The grid is described in the Cressida-PCL design plan,
section Power grid. This report gives the current density of every supply
wire and via of the final layout, run26 (release 1.6), at the sustained peak power, against
the block's electromigration limit. The one-slice derivative pcl-s1 is judged
the same way, and its tables are in the last section.

The block meets that limit on every supply layer, with little to spare: the
worst element is a Via4 array on the VDD! bar of a south-row lane macro at
(906.08, 237.06), at 0.986 of the limit, and eight elements lie between 0.9
and 1.0. None lies over 1.0, every via array carries current of its own, and
the static IR drop of the same layout is 0.44% on VDD and 0.38% on VSS. The
aim of 0.9 is not reached (section Margin).

The figures hold for supply at exactly the ten taps, as the Cressida-PCL
integration notes (section Pins and supply) require of the top level.


Limit
-----

Every supply wire and via must carry less than half the ``DCCURRENTDENSITY
AVERAGE`` in the technology LEF at 1.25 times peak power. We take half
the LEF figure as the limit for a 15-year life at a junction temperature of
125 C. On routing layers the figure is per um of wire width and on cut layers
per um2 of cut area, so a via array's limit grows with its number of cuts.
The check reads the figures from the LEF of the flow's IHP SG13G2 platform,
whose figures equal the kit's.

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF figure
     - Limit
     - Limit per cut
   * - Metal1
     - 1 mA/um
     - 0.5 mA/um
     -
   * - Metal2 to Metal5
     - 2 mA/um
     - 1 mA/um
     -
   * - TopMetal1
     - 15 mA/um
     - 7.5 mA/um
     -
   * - TopMetal2
     - 16 mA/um
     - 8 mA/um
     -
   * - Via1 to Via4
     - 0.4 mA/um2
     - 0.2 mA/um2
     - 0.0072 mA (0.19 x 0.19 um)
   * - TopVia1
     - 1.4 mA/um2
     - 0.7 mA/um2
     - 0.12 mA (0.42 x 0.42 um)
   * - TopVia2
     - 10 mA/um2
     - 5 mA/um2
     - 4.05 mA (0.9 x 0.9 um)

Peak power is taken from the workload run's back-to-back phase, the window
from ``FIGURE peak_from_ns`` (914,272 ns) to ``peak_to_ns`` (946,144 ns). In
these 3,984 cycles all 17 pipeline stages hold a header, every single-port
table is read each cycle and both state tables are written each cycle.
Sign-off reads 337.94 mW in this window at the typical corner (1.2 V, 25 C)
on run26 (335.27 mW on run20). The check treats that current as flowing without a break for the
whole life of the part.

The factor of 1.25 covers the top of the supply range. Switching power grows
with the square of the supply, (1.32 / 1.2)^2 = 1.21, and the fast corner
(1.32 V, -40 C) read 415.8 mW in the same window on run09's layout, 1.24
times the typical figure there. The slow corner, which carries the 125 C
junction, read less (276.9 mW there), and leakage is about 0.1 mW even at
125 C, so the temperature hardly changes the current. Every current in this
report is therefore sign-off's current at 337.94 mW times 1.25, which stands
for 422 mW.


Currents
--------

The currents come from the static IR analysis in the sign-off of run26, at
the peak window and with ideal sources at the ten taps. For each rail it
writes a file of grid segments (``VDD.current.csv`` and ``VSS.current.csv``),
each with its two nodes (layer and position) and its current. A segment either
runs along one layer or joins two adjacent layers through one via level. The
project's check, ``scripts/em_check``, takes the magnitude of each current,
since the limit is on the average current whatever its direction, and
multiplies it by 1.25. It reads the supply shapes from the final DEF and
judges them as follows.

- A wire segment's current is divided by the width of the widest shape of its
  net that holds both its ends. Where the ends lie in two overlapping shapes,
  the narrower one counts. Cell and macro supply pins count as wires, because
  the analysis takes them as such.
- A via segment is matched to the DEF's via array of its net on that cut
  layer that lies nearest to it, within 2 um, because the analysis may place
  a via's nodes a little beside the array. The analysis splits a large array
  into several parallel segments, and the check adds up all the segments of
  an array and divides the sum by the array's whole cut area. A segment at
  the same distance from two arrays counts on both.
- A Metal1 segment with an end on a standard cell's supply pin outside every
  rail, a finger of the pin that reaches into the cell, is judged at the
  lesser of its current and the cell's whole supply current at 1.25 times
  peak, from sign-off's per-instance power table. The analysis joins all
  shapes of a pin through the cell without resistance, so it passes part of a
  rail's current in at one finger and out at another; the drawn finger joins
  the rail at one end only and carries its cell's current. In run26 the check
  judged 17,280 segments so; the largest of them would read 1.413 with the
  analysis' own current (run20: 17,121 and 1.074).
- A segment that spans a whole via stack would put its whole current on the
  array of every level it passes. A routing layer with supply wires but no
  segment of its own would be judged against a bound from the via currents
  that end on each of its shapes. Neither case occurs in run26.

The check fails when any item is over the limit, when a via array has no
segment, when a segment lies on no shape of its net and when a layer with
supply shapes has no current at all. In run26 every array has a segment and
every segment lies on a shape of its net.

The SRAM macros' pins are joined in the analysis the same way: all shapes of
a macro's supply pin meet in the instance with no resistance, so a macro
passes current of the grid through itself wherever the grid's voltage varies
over it. In run14 the arrays of one lane macro carried 26.3 mA in all for a
macro that draws 7.2 mA. The check judges the macros' arrays at the current
the analysis gives them; the real macro joins its rails through its own
grid, which its LEF does not describe, so these figures are upper bounds.


Results
-------

The ratio is the worst current density of the layer over its limit, so a
ratio above 1 fails. Items are segments on routing layers and via arrays on
cut layers. The worst place of a via layer is the centre of the array, and
that of a wire is the segment's two ends.

.. begin of the tables generated by scripts/em_table.py

The tables and report lines of this section are generated by
``scripts/em_table.py`` from the EM check's report in the sign-off of run26
(make signoff-block), release 1.6. Do not edit them by hand.

.. list-table:: Worst element of each layer, currents at 1.25 x peak, limit 0.5 x DCCURRENTDENSITY
   :header-rows: 1
   :widths: 10 9 12 10 9 6 28 9

   * - Layer
     - Items judged
     - Worst density
     - Limit
     - Ratio
     - Net
     - Place (um)
     - Current (mA)
   * - Metal1
     - 552,217
     - 0.4685 mA/um
     - 0.5 mA/um
     - 0.937
     - VDD
     - (2654.59, 1844.64)-(2655.68, 1844.64)
     - 0.2061
   * - Via1
     - 11,106
     - 0.191 mA/um2
     - 0.2 mA/um2
     - 0.955
     - VSS
     - (326.08, 1840.86) 31 cuts
     - 0.2137
   * - Metal2
     - 16,733
     - 0.09272 mA/um
     - 1 mA/um
     - 0.093
     - VDD
     - (2747.31, 1837.08)-(2749.77, 1837.08)
     - 0.02689
   * - Via2
     - 11,106
     - 0.1909 mA/um2
     - 0.2 mA/um2
     - 0.955
     - VSS
     - (326.08, 1840.86) 31 cuts
     - 0.2137
   * - Metal3
     - 16,733
     - 0.02929 mA/um
     - 1 mA/um
     - 0.029
     - VDD
     - (624.85, 1829.52)-(627.31, 1829.52)
     - 0.005859
   * - Via3
     - 11,106
     - 0.1909 mA/um2
     - 0.2 mA/um2
     - 0.955
     - VSS
     - (326.08, 1840.86) 31 cuts
     - 0.2137
   * - Metal4
     - 71,533
     - 0.4289 mA/um
     - 1 mA/um
     - 0.429
     - VDD
     - (2071.36, 44.78)-(2088.94, 45.98)
     - 1.205
   * - Via4
     - 27,304
     - 0.1973 mA/um2
     - 0.2 mA/um2
     - 0.986
     - VDD
     - (906.08, 237.06) 162 cuts
     - 1.154
   * - Metal5
     - 128,352
     - 0.3247 mA/um
     - 1 mA/um
     - 0.325
     - VDD
     - (990.70, 14.32)-(1020.62, 14.32)
     - 0.5195
   * - TopVia1
     - 23,420
     - 0.3747 mA/um2
     - 0.7 mA/um2
     - 0.535
     - VDD
     - (788.93, 45.98) 16 cuts
     - 1.058
   * - TopMetal1
     - 62,805
     - 1.031 mA/um
     - 7.5 mA/um
     - 0.137
     - VSS
     - (2010.70, 25.66)-(2010.70, 55.90)
     - 13.4
   * - TopVia2
     - 4,582
     - 2.461 mA/um2
     - 5 mA/um2
     - 0.492
     - VDD
     - (506.08, 1825.74) 1 cuts
     - 1.994
   * - TopMetal2
     - 23,386
     - 2.717 mA/um
     - 8 mA/um
     - 0.340
     - VDD
     - (498.80, 1825.74)-(506.08, 1825.74)
     - 81.51

Currents in the table that are not read straight from the files:

- finger: a segment on a cell's supply pin outside the rails, at its cell's whole supply current, which is less than the analysis gives it
- finger segments judged at their cell's current: 17280; the largest ratio of the analysis' own current on one: 1.413, Metal1 VDD (1247.51, 1754.66)-(1247.71, 1753.92)

.. list-table:: The 10 worst elements
   :header-rows: 1
   :widths: 6 8 18 6 30 10 14

   * - Rank
     - Ratio
     - Layers
     - Net
     - Place (um)
     - Current (mA)
     - Density
   * - 1
     - 0.986
     - Via4
     - VDD
     - (906.08, 237.06) 162 cuts
     - 1.154
     - 0.1973 mA/um2
   * - 2
     - 0.955
     - Via1, Via4
     - VSS
     - (326.08, 1840.86) 31 cuts
     - 0.2137
     - 0.191 mA/um2
   * - 3
     - 0.955
     - Via2, Via3
     - VSS
     - (326.08, 1840.86) 31 cuts
     - 0.2137
     - 0.1909 mA/um2
   * - 4
     - 0.937
     - Metal1
     - VDD
     - (2654.59, 1844.64)-(2655.68, 1844.64)
     - 0.2061
     - 0.4685 mA/um
   * - 5
     - 0.934
     - Metal1
     - VSS
     - (335.62, 1848.42)-(336.77, 1848.42)
     - 0.2055
     - 0.467 mA/um
   * - 6
     - 0.909
     - Via4
     - VDD
     - (666.08, 1724.65) 162 cuts
     - 1.063
     - 0.1818 mA/um2
   * - 7
     - 0.904
     - Via2, Via3
     - VDD
     - (346.08, 1837.08) 31 cuts
     - 0.2024
     - 0.1808 mA/um2
   * - 8
     - 0.904
     - Via1, Via4
     - VDD
     - (346.08, 1837.08) 31 cuts
     - 0.2024
     - 0.1808 mA/um2
   * - 9
     - 0.904
     - Via1, Via2, Via3, Via4
     - VSS
     - (1326.08, 1848.42) 31 cuts
     - 0.2022
     - 0.1807 mA/um2
   * - 10
     - 0.891
     - Metal1
     - VDD
     - (2639.11, 1844.64)-(2639.53, 1844.64)
     - 0.1961
     - 0.4457 mA/um

The check's closing lines::

   em_check: pass, worst ratio 0.986

.. end of the generated tables


How the grid keeps under the limit
----------------------------------

run14's grid was 2.39 times over the limit. The changes and the grid trials
that judged them are in runs/run15_grid.rst; they act at the places where
run14 was over:

- Macro edges facing the taps (run14: 2.39). TopMetal1 at 13 um instead of 8
  flattens the grid over each portrait macro; no macro rail is joined to the
  grid within 200 x 200 um of a tap where the rail has another array outside
  that box; over each landscape macro the Metal5 straps are fed from
  TopMetal1 only within 250 um of its middle. The worst macro array is now
  0.996, at the bottom of the VDD! rails of E4 in the south row, which are
  joined along one strap and therefore keep their arrays inside the box.
- Top rows under the north taps (2.07) and the south band beside the row-free
  boxes (1.43). No TopVia2 joins the tap straps to TopMetal1 within 60 um of
  a south tap, single cuts out to 120 um, and single cuts within 100 um of a
  north tap, so that each tap's current spreads along its widened tap strap
  (15.3 to 30 um) first. Row stacks within 260 um of a north tap and 100 um beyond a south
  tap's box have 30 cuts a level.
- Lane channels with one VDD stack a rail (1.96). The TopMetal1 straps start
  16 um from the core edge instead of 10, so every lane channel's rails reach
  two stacks of each net.
- Dense logic and busy buffers (up to 1.41 in run16). After the tree, each
  ten-cut row stack gets 20 cuts where the cells on its rails, each at the
  power that 95% of its kind stay under over the peak window, would draw more
  than 0.9 of its limit, and 30 cuts over 1.8 (flow/cell_power.tsv, from
  run16's sign-off). In run19 and run20 2,437 stacks got 20 cuts and 286 got 30.
- TopVia1 arrays with no current of their own (169 in run14). The lateral
  Metal5 straps no longer cross the portrait macros, where their arrays stood
  next to the macros' stacks and the analysis merged the two.
- Rails beside the first full TopVia2 cuts (run22: 1.072). On run22, a new
  placement on the same grid, the rails next to the stacks where a tap's
  current first turned down full carried part of it sideways. From run23 on
  the single cuts reach 150 um from a north tap and 200 um from a south tap,
  the row stacks beside the north taps have 31 cuts, the most that a 13 um
  strap holds, and the three macro hookups that the EM check put over 0.97 on
  run23 get more Via4 cuts on their pin bars before the routing (runs,
  the AHB repair at every level).


Margin
------

There is little margin. The grid is a linear network, so every ratio scales
with the peak power as long as the power is spread over the die as it is now:
the check would still pass at a typical peak of 342.7 mW (337.94 mW / 0.986),
1.4% above the window's. The eight elements over 0.9 are two macro Via4
arrays (0.986 at (906.08, 237.06), whose bar got 648 more cuts, and 0.909 at
(666.08, 1724.65)), four 31-cut row stacks near the west and middle north
taps (0.904 to 0.955) and two Metal1 rail segments in the top rows under the
east north tap (0.937) and the west one (0.934). The aim of 0.9, at which the
result would no longer depend on where the placer puts a busy cell near a
tap, is not reached. run20 and run22 had the same grid and different
placements, and read 0.997 and 1.072, so a new placement needs the check
again (runs/run15_grid.rst, runs/ahb_repair_layouts.rst).

Measured against the LEF figure itself instead of half of it, the worst
element is at 0.50 of it at 1.25 times peak.


After the functional ECO
------------------------

The ECO of YELLOW_COUNT (release 1.4, run eco3u, runs/eco3_yellow_count.rst) adds 0.84 mW at peak. Without a
change to the grid it took the worst element above, the Via4 array at (2186.08, 45.98) under the lane macro
``g_slice[1].u_slice.g_lane[3].u_rule_hi``, from 0.997 to 1.001 of the limit (run eco3g): the grid analysis
joins the macro's pin shapes with no resistance, so the new cells in the channel beside the macro drew part of
their current down the hookup nearest the south tap at x 1,995.20 um. The ECO's last session therefore adds a
second Via4 array of 132 cuts on the west part of the same pin bar, joined to the old array by Metal5, where the
routing left the Metal5 tracks free. On eco3u the old array carries 1.097 mA, 0.937 of the limit, and the worst
element is the Metal1 rail segment at (1250.38, 1746.36) at 0.997 (0.995 on run20), so the margin of release
1.4 is the same 0.3% as that of release 1.2.

From release 1.6 on pcl-eco1 is laid out in full. Its e22b read 1.003 at the
same hookup at (2186.08, 45.98), with every rail and row stack at 0.974 or
less, and e22d takes that hookup's 312 more cuts before the routing. On
e22d the hookup reads 0.780 and the worst element is a Metal1 rail segment at
(605.91, 1852.20) in the top row under the west north tap, at 0.986.

Running the check
-----------------

``make signoff`` runs the check as ``make check-em`` on the final DEF, the
current files and the power table of the whole sign-off of run26, and the
tables above were written from its report::

   make check-em
   python3 scripts/em_table.py build/pcl/checks/em/em_report.txt --update doc/supply_em.rst \
       --source "the EM check's report in the sign-off of run26 (make signoff-block), release 1.6"

``scripts/em_table.py`` stops on any line of the report that it cannot read.


The one-slice derivative pcl-s1
-------------------------------

pcl-s1 is judged by the same check against the same limit, on its own layout
and its own sign-off. Its grid is pcl's, placed by the same rules from the
smaller die, with three changes that its EM analysis asked for (Cressida-PCL
design plan, section One-slice derivative, Grid and taps). The two south taps
stand at the lane row's back-to-back seams nearest a third and two thirds of
the width (506.55 and 1,810.23 um), every macro rail is joined to the grid
near the taps, and the TopMetal1 straps are 13.5 um wide instead of 13 um.
Each of the 13 macros draws what it draws in pcl, so the hookups next to the
taps gain little from the lower total.

The tables below are of run s1h, the layout of release 1.6. Its sign-off read
203.31 mW at the typical corner in the one-slice workload's back-to-back
window, from 959,336 ns to 991,208 ns, and every current in them is
sign-off's at that power times 1.25. The worst element is a 30-cut row stack
(Via1 to Via4) at VDD (1066.08, 839.16), at 0.906 of the limit, over the aim
of 0.9 by 0.006; the next is the VSS stack beside it at (1046.08, 835.38),
at 0.881. On s1g, release 1.5's layout of the same grid, the worst was a
ten-cut row stack at (746.08, 718.20) at 0.916, and on s1d a macro hookup
about 80 um east of the west south tap at 0.885. The grid is linear, so as
long as the power is spread over the die as it is now, the check would still
pass at a typical peak of 224 mW (203.31 mW / 0.906), 10% above the window's.

.. begin of the pcl-s1 tables generated by scripts/em_table.py

The tables and report lines of this section are generated by
``scripts/em_table.py`` from the EM check's report in the sign-off of s1h
(make signoff-block BLOCK=pcl-s1). Do not edit them by hand.

.. list-table:: Worst element of each layer, currents at 1.25 x peak, limit 0.5 x DCCURRENTDENSITY
   :header-rows: 1
   :widths: 10 9 12 10 9 6 28 9

   * - Layer
     - Items judged
     - Worst density
     - Limit
     - Ratio
     - Net
     - Place (um)
     - Current (mA)
   * - Metal1
     - 371,200
     - 0.3881 mA/um
     - 0.5 mA/um
     - 0.776
     - VDD
     - (1237.99, 1428.84)-(1238.41, 1428.84)
     - 0.1708
   * - Via1
     - 7,086
     - 0.1813 mA/um2
     - 0.2 mA/um2
     - 0.906
     - VDD
     - (1066.08, 839.16) 30 cuts
     - 0.1963
   * - Metal2
     - 9,609
     - 0.1044 mA/um
     - 1 mA/um
     - 0.104
     - VDD
     - (1062.60, 839.16)-(1065.06, 839.16)
     - 0.03029
   * - Via2
     - 7,086
     - 0.1813 mA/um2
     - 0.2 mA/um2
     - 0.906
     - VDD
     - (1066.08, 839.16) 30 cuts
     - 0.1963
   * - Metal3
     - 9,609
     - 0.03331 mA/um
     - 1 mA/um
     - 0.033
     - VDD
     - (1062.60, 839.16)-(1065.06, 839.16)
     - 0.006663
   * - Via3
     - 7,086
     - 0.1813 mA/um2
     - 0.2 mA/um2
     - 0.906
     - VDD
     - (1066.08, 839.16) 30 cuts
     - 0.1963
   * - Metal4
     - 38,029
     - 0.3838 mA/um
     - 1 mA/um
     - 0.384
     - VSS
     - (1710.39, 51.60)-(1719.60, 50.41)
     - 1.079
   * - Via4
     - 15,490
     - 0.1813 mA/um2
     - 0.2 mA/um2
     - 0.906
     - VDD
     - (1066.08, 839.16) 30 cuts
     - 0.1963
   * - Metal5
     - 67,780
     - 0.1629 mA/um
     - 1 mA/um
     - 0.163
     - VSS
     - (530.28, 25.66)-(560.20, 25.66)
     - 0.2606
   * - TopVia1
     - 13,454
     - 0.2002 mA/um2
     - 0.7 mA/um2
     - 0.286
     - VDD
     - (586.08, 45.98) 30 cuts
     - 1.059
   * - TopMetal1
     - 36,818
     - 0.5275 mA/um
     - 7.5 mA/um
     - 0.070
     - VSS
     - (571.12, 25.66)-(571.12, 51.19)
     - 7.121
   * - TopVia2
     - 2,760
     - 1.25 mA/um2
     - 5 mA/um2
     - 0.250
     - VDD
     - (1146.08, 1406.29) 1 cuts
     - 1.012
   * - TopMetal2
     - 14,203
     - 1.476 mA/um
     - 8 mA/um
     - 0.184
     - VDD
     - (1815.00, 12.67)-(1825.00, 12.67)
     - 22.64

Currents in the table that are not read straight from the files:

- finger: a segment on a cell's supply pin outside the rails, at its cell's whole supply current, which is less than the analysis gives it
- finger segments judged at their cell's current: 12579; the largest ratio of the analysis' own current on one: 0.679, Metal1 VSS (1083.07, 1425.06)-(1083.16, 1425.38)

.. list-table:: The 10 worst elements
   :header-rows: 1
   :widths: 6 8 18 6 30 10 14

   * - Rank
     - Ratio
     - Layers
     - Net
     - Place (um)
     - Current (mA)
     - Density
   * - 1
     - 0.906
     - Via3, Via4
     - VDD
     - (1066.08, 839.16) 30 cuts
     - 0.1963
     - 0.1813 mA/um2
   * - 2
     - 0.906
     - Via1, Via2
     - VDD
     - (1066.08, 839.16) 30 cuts
     - 0.1963
     - 0.1813 mA/um2
   * - 3
     - 0.881
     - Via2, Via3
     - VSS
     - (1046.08, 835.38) 30 cuts
     - 0.1909
     - 0.1763 mA/um2
   * - 4
     - 0.881
     - Via1, Via4
     - VSS
     - (1046.08, 835.38) 30 cuts
     - 0.1909
     - 0.1763 mA/um2
   * - 5
     - 0.873
     - Via4
     - VDD
     - (586.08, 45.98) 168 cuts
     - 1.059
     - 0.1747 mA/um2
   * - 6
     - 0.840
     - Via2, Via4
     - VDD
     - (746.08, 189.00) 20 cuts
     - 0.1213
     - 0.168 mA/um2
   * - 7
     - 0.840
     - Via1, Via3
     - VDD
     - (746.08, 189.00) 20 cuts
     - 0.1213
     - 0.168 mA/um2
   * - 8
     - 0.822
     - Via1, Via3, Via4
     - VDD
     - (1026.08, 279.72) 30 cuts
     - 0.1779
     - 0.1643 mA/um2
   * - 9
     - 0.821
     - Via2
     - VDD
     - (1026.08, 279.72) 30 cuts
     - 0.1779
     - 0.1643 mA/um2
   * - 10
     - 0.803
     - Via4
     - VDD
     - (426.08, 45.98) 168 cuts
     - 0.9734
     - 0.1605 mA/um2

The check's closing lines::

   em_check: pass, worst ratio 0.906

.. end of the generated pcl-s1 tables

To write the tables again on another run of pcl-s1, after its whole sign-off::

   make check-em BLOCK=pcl-s1
   python3 scripts/em_table.py build/pcl-s1/checks/em/em_report.txt --block pcl-s1 --update doc/supply_em.rst \
       --source "the EM check's report in the sign-off of RUN (make signoff-block BLOCK=pcl-s1)"

The paragraph above the tables names the run and its figures, and is written
again by hand.
