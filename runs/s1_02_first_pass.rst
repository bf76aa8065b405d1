pcl-s1: first full pass and closure
===================================

Every pass below ran ``make gds BLOCK=pcl-s1 NUM_THREADS=8`` from the trial
synthesis (20,519 cells) on arrangement D of runs/s1_01_arrangements.rst, and
took 5 to 9 minutes to GDS. Sign-off is ``signoff run signoff/pcl-s1.toml``
with ``-j 8``, about 12 minutes, and the own checks ``make signoff-own
BLOCK=pcl-s1``, about a minute.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at placement / after the tree (tracks)
     - Routed utilization
     - Setup / hold, sign-off (ns)
     - EM worst
     - Sign-off
   * - s1a
     - first pass, 3.301 mm2
     - 2,536 / 3,450
     - 64.9%
     - not run (flow +0.10 / +0.09)
     - not run
     - partial: electrical failed
   * - s1b
     - 3.354 mm2, outer lane channels 101 um, row channel 115 um, macro ties
     - 1,103 / 7,775
     - 61.7%
     - +0.123 / +0.109
     - 1.419 (Via4)
     - 29 passed; crossings and record failed; own EM check failed
   * - s1c
     - south taps at the lane row's seams, every macro rail joined near the
       taps
     - 2,163 / 8,021
     - 62.1%
     - +0.212 / +0.107
     - 0.917 (Via4)
     - 29 passed; crossings failed; 7 of 7 own checks
   * - s1d
     - TopMetal1 straps 13.5 um
     - 2,945 / 4,529
     - 61.5%
     - +0.043 / +0.105
     - 0.885 (Via4)
     - SIGNOFF PASS (30 passed); 7 of 7 own checks

After the tree every gcell edge kept free tracks in every pass (s1c: "2457
gcell edges exceed the adjusted capacity by 3007 tracks; all have free
tracks"), and the router ended with no violation.

s1a: the first pass
-------------------

The partial sign-off (slack, electrical, clocks, placement, macros, grid,
routing, antenna) passed but for one electrical item in each mode::

   slew/func/slow_1p08V_125C  2 pins over; worst g_slice[0].u_slice.g_lane[2].u_rule_lo.u_macro/A_BM[0]
                              0.7245 ns (at most 0.5952), ...A_BIST_BM[0] 0.7245 ns (at most 0.5952)

The bit masks are tied high in the RTL, but the placer's repair had buffered
the constant net of the flops without a reset into a tree of 15,000 cells,
and these two pins hung on a drive-1 buffer 315 um away. The flow propagates
the constant and read 0.04 ns there. The ECO stage now gives every macro
input on such a tree a tie cell of its own beside the pin
(``flow/macro_ties.tcl``): 8 pins on pcl-s1, none on pcl, whose routed DEF
stayed byte for byte the same. Electrical then passed 28 of 28.

The routed layout filled 64.9% of the rows, at the top of the band, which
the plan's review had shown (design review D1). The pass also confirmed D3
and D4 in the congestion map: the outer lane channels and the row channel
under the state tables carried the last overflow.

s1b: the review's fixes
-----------------------

The die grew to 3.354 mm2, the outer lane channels to 101 um and the row
channel to 115 um. Sign-off passed 29 checks. Crossings failed on the last
flop of the sixteenth scan chain, ``u_ahb.req_wdata[5]``, which pcl's entry
does not name, and record failed because ``runs/signoff.csv`` had no pcl-s1
row yet. Power at the workload's peak was 202.3 mW (the plan estimated 203)
and the static drop 0.35% on VDD.

The own EM check failed::

   Via4   file   14481   0.2837   0.2 mA/um2   1.419   VDD (181.26, 1360.58) 36 cuts, 0.3688 mA  FAIL
     2  1.337  Via4   VDD (594.74, 1360.58) 36 cuts
     4  1.233  Via4   VDD (1506.08, 45.98) 162 cuts, 1.443 mA

The first arrays lie on the level-1 table's pin edge, 46 um under the north
tap at W/6, just outside the 200 x 200 um box in which the grid leaves a
macro's rails unjoined near a tap; the box pushed the tap's current into
them. The last is on lane 2's high bank, whose pin edge stood 22 um from the
south tap at 2W/3. In pcl both south taps stand beside a bank's back.

Grid trials on s1b's routed layout (``make grid-trial BLOCK=pcl-s1``, the
grid rebuilt and analysed with sign-off's instance powers):

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst Via4 (ratio)
   * - as built
     - 1.419 node table, 1.233 lane bank
   * - every rail joined near the taps (PDN_MACRO_TAP_ZONE 0 0)
     - 1.197 lane bank; node tables under 0.9
   * - Metal5 stripes over landscape macros 5 um
     - 1.232 lane bank
   * - zone 0, no TopVia2 within 100 um of a south tap, single cuts to 160 um
     - 1.237
   * - zone 0, TopVia2 everywhere on the tap straps
     - 1.326
   * - zone 0, TopMetal1 14 um
     - 1.002 (the layer at 70%)
   * - south taps at the lane row's back-to-back seams, box kept
     - 1.545 node table
   * - south taps at the seams, zone 0
     - 0.945 (a row stack beside the old tap box; no hookup higher)

The south taps now stand at the nearest seam where two macros are back to
back (``flow/tap_places.tcl``, found from each macro's pin side), at 506.55
and 1,810.23 um, and every macro rail is joined near the taps.

s1c: taps at the seams
----------------------

Sign-off passed 29 checks, and crossings failed again: the new stitch ended
the sixteenth chain on ``u_ahb.hrdata[27]``. The entry now takes any register
of the AHB slave into ``scan_out`` alone, and ``--only crossings`` on s1c's
layout passed 12 of 12. Setup +0.212 ns (a lane bank's read into its
register), hold +0.107 ns at the fast corner, power 205.2 mW, static drop
0.27% on VDD and 0.22% on VSS. The seven own checks passed::

   Via4     file   15490   0.1835   0.2 mA/um2   0.917   VDD (586.08, 45.98) 162 cuts, 1.073 mA
   em_check: pass, worst ratio 0.917
   slow_1p08V_125C pkt_clk: 6847 sinks (30 SRAM clock pins) on 1070 nets, insertion 1.399 to 1.848 ns
   (limit 3.0), skew 0.449 ns (limit 0.6)

That misses the aim of 0.9 at the lane bank beside the west south tap. In a
grid trial on s1c, TopMetal1 straps of 13.5 um (67.5% of the layer) read
0.898, and wider TopVia2 keep-outs 0.970, so s1d takes 13.5 um.

s1d: TopMetal1 at 13.5 um
-------------------------

``make signoff-block BLOCK=pcl-s1`` at commit 13dac67 with the 13.5 um
straps (committed in f9226da) ended in::

   SIGNOFF PASS pcl-s1: 30 passed; not applicable: frozen, rebuilt, levels, record
   em_check: pass, worst ratio 0.885
     1  0.885  Via4   VDD (586.08, 45.98) 168 cuts, 1.074 mA
     2  0.872  Via1, Via2   VDD (746.08, 173.88) 20 cuts
   slow_1p08V_125C pkt_clk: 6847 sinks (30 SRAM clock pins) on 1073 nets, insertion 1.283 to 1.722 ns
   (limit 3.0), skew 0.439 ns (limit 0.6)
   signoff-own: 7 checks run, none failed

Setup is +0.043 ns at the slow corner, on the path from the profile register
``u_policer.s12_profile`` into the peak bucket's ``s13_room_over``, which
runs from the profile table in the middle of the lane row to the logic under
the peak state table; s1c had +0.212 ns with the same netlist, so the margin
follows the placement more than the grid. Hold is +0.105 ns at the fast
corner, power 202.0 mW at the workload's peak, the static drop 0.31% on VDD
and 0.20% on VSS, coverage 98.5% of lines and 97.8% of branches, and the
default mutant draw 96.7% (control 90%).

.. image:: s1d_final_layout.png
   :width: 90%

The clock tree of s1d leaves 898 leaf nets (clock buffers that drive only
clock pins), 770 of them at the fanout limit of 8, 90 at 7 and 20 at 6, so a
later change finds 239 free places on existing leaves (s1c: 882 nets, 830 at
8, 111 places). The count is taken from the routed DEF.

The floorplan check (``make check-floorplan BLOCK=pcl-s1``) now takes the
macro count and the outline goal from the configuration; given 23 macros for
s1d's placed DEF it reported ``FAIL 13 SRAM macros, not 23``, and with 13 it
passes.

Not run on s1a to s1d: the kit's extra DRC rules and its density rules, as
for pcl. The setup margin of s1d (43 ps) is under pcl's aim of +0.100 ns for
the ECO, and no ECO stage was run to widen it.
