Cressida-PCL supply electromigration
====================================

Cressida-PCL has one 1.2 V supply, fed at ten taps on TopMetal2, five a rail.
Three sit on the north edge and two on the south edge, on the outermost strap
pairs. From the taps the current spreads through the TopMetal2 strap pairs and
the 8 um TopMetal1 straps (one a net every 40 um) and goes down through
Metal5 straps and via stacks to the Metal1 rails of the rows and to the Metal4
supply pins of the 23 SRAM macros. The grid is described in the Cressida-PCL
design plan, section Power grid. This report gives the current density of
every supply wire and via of the final layout, run14, at the sustained peak
power, against the block's electromigration limit.

The block does not meet that limit, and electromigration is open in
``signoff/pending``. The worst element is a Via4 array at the top edge of a
lane macro near the east north tap, at 2.39 times the limit. In all, 63
macro Via4 arrays, 110 row via stacks (on every level from Via1 to Via4), 70
Metal1 segments and 3 TopVia1 arrays are over the limit, and 169 TopVia1
arrays are not judged at all, because the grid analysis gives them no
current. Metal2 to Metal5, TopMetal1, TopVia2 and TopMetal2 pass. The static IR
drop of the same layout is 0.47% on each rail, well inside its own limit.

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
Sign-off reads 336.08 mW in this window at the typical corner (1.2 V, 25 C)
on run14. The check treats that current as flowing without a break for the
whole life of the part.

The factor of 1.25 covers the top of the supply range. Switching power grows
with the square of the supply, (1.32 / 1.2)^2 = 1.21, and the fast corner
(1.32 V, -40 C) read 415.8 mW in the same window, 1.24 times the typical
figure on the same layout, an earlier layout of the closure runs. The slow
corner, which carries the 125 C junction, read less
(276.9 mW on that layout), and leakage is about 0.1 mW even there, so the
temperature hardly changes the current. Every current in this report is
therefore sign-off's current at 336.08 mW times 1.25, which stands for
420 mW.


Currents
--------

The currents come from the static IR analysis in the sign-off of run14, at
the peak window and with ideal sources at the ten taps. For each rail it writes a file of
grid segments (``VDD.current.csv`` and ``VSS.current.csv``), each with its two
nodes (layer and position) and its current. A segment either runs along one
layer or joins two adjacent layers through one via level, and in run14 no
segment spans more than one level. The project's check, ``scripts/em_check``,
takes the magnitude of each current, since the limit is on the average
current whatever its direction, and multiplies it by 1.25. It reads the
supply shapes from the final DEF and judges them as follows.

- A wire segment's current is divided by the width of the widest shape of its net that
  holds both its ends. Where the ends lie in two overlapping shapes, the
  narrower one counts. Cell and macro supply pins count as wires, because the
  analysis takes them as such.
- A via segment is matched to the DEF's via array of its net on that cut
  layer that lies nearest to it, within 2 um, because the analysis may place
  a via's nodes a little beside the array. The analysis splits a large array
  into several parallel segments, and the check adds up all the segments of
  an array and divides the sum by the array's whole cut area. A segment at
  the same distance from two arrays counts on both.
- A segment that spans a whole stack would put its whole current on the
  array of every level it passes. A routing layer with supply wires but no
  segment of its own would be judged against a bound from the via currents
  that end on each of its shapes. Neither case occurs in run14, so every
  figure below comes straight from the current files.

The check fails when any item is over the limit, when a via array has no
segment, when a segment lies on no shape of its net and when a layer with
supply shapes has no current at all. In run14 every segment lay on a shape
of its net.


Results
-------

The ratio is the worst current density of the layer over its limit, so a
ratio above 1 fails. Items are segments on routing layers and via arrays on
cut layers. The worst place of a via layer is the centre of the array, and
that of a wire is the segment's two ends.

.. begin of the tables generated by scripts/em_table.py

The tables and report lines of this section are generated by
``scripts/em_table.py`` from the EM check's report in make signoff of run14
(runs/run11_closure.rst). Do not edit them by hand.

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
     - 549,566
     - 0.8559 mA/um
     - 0.5 mA/um
     - 1.712 (over)
     - VSS
     - (304.73, 1779.88)-(304.90, 1780.67)
     - 0.2011
   * - Via1
     - 10,984
     - 0.4133 mA/um2
     - 0.2 mA/um2
     - 2.066 (over)
     - VDD
     - (500.08, 1852.20) 20 cuts
     - 0.2984
   * - Metal2
     - 3,126
     - 0.123 mA/um
     - 1 mA/um
     - 0.123
     - VSS
     - (2316.18, 1818.18)-(2318.64, 1818.18)
     - 0.03568
   * - Via2
     - 10,984
     - 0.4133 mA/um2
     - 0.2 mA/um2
     - 2.067 (over)
     - VDD
     - (500.08, 1852.20) 20 cuts
     - 0.2984
   * - Metal3
     - 3,126
     - 0.02843 mA/um
     - 1 mA/um
     - 0.028
     - VSS
     - (2318.64, 1818.18)-(2321.11, 1818.18)
     - 0.005686
   * - Via3
     - 10,984
     - 0.4133 mA/um2
     - 0.2 mA/um2
     - 2.066 (over)
     - VDD
     - (500.08, 1852.20) 20 cuts
     - 0.2984
   * - Metal4
     - 35,838
     - 0.4644 mA/um
     - 1 mA/um
     - 0.464
     - VDD
     - (574.54, 1724.65)-(577.20, 1723.45)
     - 1.305
   * - Via4
     - 26,260
     - 0.4781 mA/um2
     - 0.2 mA/um2
     - 2.390 (over)
     - VDD
     - (2337.29, 1724.65) 30 cuts
     - 0.5178
   * - Metal5
     - 85,990
     - 0.8641 mA/um
     - 1 mA/um
     - 0.864
     - VSS
     - (961.76, 55.90)-(996.72, 55.90)
     - 1.383
   * - TopVia1
     - 23,610
     - 0.9306 mA/um2
     - 0.7 mA/um2
     - 1.329 (over)
     - VSS
     - (1000.08, 55.90) 9 cuts
     - 1.477
   * - TopMetal1
     - 29,044
     - 0.8067 mA/um
     - 7.5 mA/um
     - 0.108
     - VSS
     - (880.08, 26.46)-(880.08, 51.19)
     - 6.454
   * - TopVia2
     - 4,641
     - 0.9138 mA/um2
     - 5 mA/um2
     - 0.183
     - VDD
     - (980.08, 13.84) 8 cuts
     - 5.921
   * - TopMetal2
     - 18,943
     - 2.712 mA/um
     - 8 mA/um
     - 0.339
     - VSS
     - (961.06, 31.34)-(975.00, 31.34)
     - 27.12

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
     - 2.390
     - Via4
     - VDD
     - (2337.29, 1724.65) 30 cuts
     - 0.5178
     - 0.4781 mA/um2
   * - 2
     - 2.067
     - Via2
     - VDD
     - (500.08, 1852.20) 20 cuts
     - 0.2984
     - 0.4133 mA/um2
   * - 3
     - 2.066
     - Via1, Via3, Via4
     - VDD
     - (500.08, 1852.20) 20 cuts
     - 0.2984
     - 0.4133 mA/um2
   * - 4
     - 2.058
     - Via4
     - VSS
     - (880.08, 51.61) 102 cuts
     - 1.516
     - 0.4117 mA/um2
   * - 5
     - 2.046
     - Via4
     - VDD
     - (338.41, 1724.65) 60 cuts
     - 0.8862
     - 0.4092 mA/um2
   * - 6
     - 1.963
     - Via1, Via2, Via3, Via4
     - VDD
     - (2740.08, 264.60) 10 cuts
     - 0.1417
     - 0.3927 mA/um2
   * - 7
     - 1.877
     - Via4
     - VDD
     - (420.08, 1724.65) 102 cuts
     - 1.382
     - 0.3754 mA/um2
   * - 8
     - 1.856
     - Via4
     - VDD
     - (900.08, 45.98) 102 cuts
     - 1.367
     - 0.3713 mA/um2
   * - 9
     - 1.814
     - Via1, Via4
     - VSS
     - (520.08, 1848.42) 20 cuts
     - 0.2619
     - 0.3627 mA/um2
   * - 10
     - 1.814
     - Via3
     - VSS
     - (520.08, 1848.42) 20 cuts
     - 0.2619
     - 0.3627 mA/um2

The check's closing lines::

   em_check: via arrays with no segment: TopVia1 169; first: TopVia1 VDD (2456.08, 469.64)-(2464.08, 471.75) 18 cuts; TopVia1 VDD (2416.08, 469.64)-(2424.08, 471.75) 18 cuts; TopVia1 VDD (2376.08, 469.64)-(2384.08, 471.75) 18 cuts; TopVia1 VDD (2299.68, 469.64)-(2304.08, 471.75) 8 cuts; TopVia1 VDD (2176.08, 469.64)-(2184.08, 471.75) 18 cuts
   em_check: 6 layers over the limit
   em_check: 2 failures

.. end of the generated tables

The column "over" of the check's own table counts the items that would be
over the limit at 2.2 times the current, which the check reports without
judging. The items over the limit itself were counted by a second run of the
check on the same files with ``--growth 1``, whose column "over" then counts
exactly those. Its other figures equal the ones above.

.. list-table:: Items over the limit
   :header-rows: 1

   * - Layer
     - Over the limit
     - Judged
   * - Metal1
     - 70 segments
     - 549,566
   * - Via1, Via2, Via3
     - 110 arrays each
     - 10,984 each
   * - Via4
     - 173 arrays
     - 26,260
   * - TopVia1
     - 3 arrays
     - 23,610 (169 more not judged)
   * - Metal2 to Metal5, TopMetal1, TopVia2, TopMetal2
     - none
     -


Where the grid fails
--------------------

We sorted the items over the limit by place. The check lists only the worst
ten, so the places of the others come from a one-off count on the same files
with the check's matching rules, whose totals equal the check's (110 row
stacks, 173 Via4 arrays, 70 Metal1 segments, 3 TopVia1 arrays). In the table
the lane columns are named W1 to W4 from the west edge inward and E1 to E4
from the east edge inward, and each column holds a macro in the north lane
row and one in the south lane row.

.. list-table::
   :header-rows: 1

   * - Place
     - Items over
     - Worst
   * - Via4 arrays at the top edges of the north-row lane macros under the
       west and east north taps (W2 9, W3 8, W4 3, E3 10, E2 8, E1 2)
     - 40
     - 2.390 (E3)
   * - Via4 arrays at the bottom edges of the south-row lane macros beside
       the south taps (W4 8, E4 6)
     - 14
     - 2.058 (W4)
   * - Via4 arrays of the middle stack: the level-1 table of slice 0 under
       the middle north tap (4) and both ends of the profile table's south
       edge (5)
     - 9
     - 1.532
   * - Row stacks in the top rows by the west and east north taps (30
       twenty-cut stacks within 200 um of a tap, and 2 ten-cut ones 206 and
       246 um east of the east tap)
     - 32
     - 2.067
   * - Row stacks on the VDD rails of the lane channels between W3 and W4
       and between E2 and E1, each the only stack of its rail
     - 60
     - 1.963
   * - Row stacks in the bottom rows just west of the row-free box at the
       east south tap (10) and at the south-west corner (1)
     - 11
     - 1.428
   * - Row stacks in the channel west of the middle stack, at x 1020 to
       1060 um (6), and in the middle stack's level-1 pin channel (1)
     - 7
     - 1.212
   * - Metal1 in the top rows, 46 at x 200 to 700 um, 22 at x 2,300 to
       2,700 um and 2 near x 1,270 um, 63 of them on VSS (39 on 0.44 um rails
       and 31 on cell supply pins 0.235 to 0.26 um wide)
     - 70
     - 1.712
   * - TopVia1 arrays next to the west south tap (2) and at E3's top edge (1)
     - 3
     - 1.329

The stacks count once each, although each has an array over the limit on
every level from Via1 to Via4.

**Macro edges.** A macro's own Metal4 grid joins all its Via4 arrays, so the
macro draws most of its current from the strap points of highest voltage,
which are next to the tap. The Via4 arrays at the edge facing the tap
therefore carry several times their share, while the arrays farther along the
same stripes carry little. In total the cuts are ample: a single-port macro
draws 9.0 mA at 1.25 times peak and needs about 1,240 cuts, against about
2,400 along each stripe (design plan, section Electromigration). At 2.39 the
arrays at the edge would need about 2.4 times their cuts at the same current,
and more cuts there would also draw more current.

**Top rows under the north taps.** The voltage of the edge strap pair falls
away steeply from each north tap, so the Metal1 rails of the top rows, which
lie beside it, carry part of the edge's east-west current through the stacks
next to the tap. Twenty-cut
stacks and a wider north tap pair lowered this in run09, but at 336 mW it is
over again. Rows kept out of a box at each north tap would remove the path,
and run11 showed that the north band cannot spare that room
(runs/run11_closure.rst).

**Lane channels with one VDD stack a rail.** In the channels between W3 and
W4 (x 692.94 to 785.28 um) and between E2 and E1 (x 2,690.70 to 2,783.04 um)
two of the three VDD straps over the channel lie at its edges, and the rails
end under them, short of the width of a stack. In 208 of the 223 VDD rails of
each of these channels the rail therefore has one stack only, under the
middle strap (x 740.08 and 2,740.08 um), where the VDD rails of the other two
lane channels have two. No stack in those other channels is over the limit.
The worst of this group, at (2740.08, 264.60), lies beside a clock buffer of
drive 16, 21.1 um from the buffer's centre. The flow widens the stacks within
20 um of such a buffer, so this one stayed at ten cuts. This group is not
named in the run record, which puts all the worst elements next to a tap.

**Other places.** The stacks in the bottom rows just west of the row-free box
at the east south tap are the first that the tap's current reaches where the
box ends. Why the stacks in the channel west of the middle stack, in the
level-1 pin channel and at the south-west corner are over was not looked
into.


Margin
------

There is no margin. The grid is a linear network, so every ratio scales with
the peak power as long as the power is spread over the die as it is now. The
check would pass only at a typical peak of 140.6 mW (336.08 mW / 2.390), 42%
of what the block draws in the window. Measured against the LEF figure
itself instead of half of it, the worst array is still over: 1.20 times the
figure at 1.25 times peak, and 0.96 of it at the peak itself.

Closing the failures needs changes at all the places above. Unbroken straps,
8 um TopMetal1 straps and row-free boxes at the south taps took the worst
ratio from 5.41 in run10 to 2.39 in run14, and the static IR drop from 1.17%
to 0.47% (runs/run11_closure.rst). A wider grid alone does not remove the
concentration at the macro edges and the top rows.

The 169 TopVia1 arrays without a segment are not judged, so their current is
unknown. 134 of them lie along four east-west lines at y of about 119, 471,
1,238 and 1,590 um, which cross both lane rows, and the other 35 are
scattered. 93 are on VSS and 76 on VDD, and all but two have 18 cuts. The
first that the check names is the VDD array at (2456.08, 469.64) to
(2464.08, 471.75). Why the analysis leaves them out has not been looked into,
so the TopVia1 row of the table may understate the layer.


Running the check
-----------------

``make signoff`` runs the check as ``make check-em`` on the final DEF and the
current files of the whole sign-off of run14, and the tables above were
written from its report::

   make check-em
   python3 scripts/em_table.py build/pcl/checks/em/em_report.txt --update doc/supply_em.rst \
       --source "the EM check's report in make signoff of run14 (runs/run11_closure.rst)"

The same check run earlier on the current files of the separate static IR
run of run14, which are byte for byte those of the whole sign-off, gave the
same report::

   scripts/em_check --def build/pcl/final.def --out build/run14em \
       build/signoff/run14p/ir/VDD.current.csv build/signoff/run14p/ir/VSS.current.csv

``scripts/em_table.py`` stops on any line of the report that it cannot read.
