pcl-s1: trial synthesis and arrangements
=======================================

The trial synthesis of the one-slice derivative (``make synth BLOCK=pcl-s1``,
commit dc327d4) gave::

   Note: [FLOW-040] 20519 cells, 6925 of them registers, area 2423124.7; the clock of 8.00 ns is met
   with 0.20 ns to spare, by an estimate of the layout

That is 2.6% over the estimate of about 20,000 cells and half the ceiling of
40,000. The floorplan reads 470,781 um2 of cells and 2,156,467 um2 of macros
with their halos, against 693,558 and 3,816,183 um2 for pcl. With pcl's growth
of 1.47 from the synthesized to the routed cell area, 62% utilization asks for
about 3.35 mm2 (doc/plan.rst, One-slice derivative).

Four arrangements were placed (``make place congestion-map BLOCK=pcl-s1``, 8
threads, 25 s each) and judged by the global router's overflow at placement.
All four have the eight rule banks portrait in one row on the south band,
with the profile table in the middle of the row, since the die is too low
for two portrait rows and too narrow for lane columns on both sides of a
landscape stack.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Die (um)
     - Placed utilization
     - Overflow at placement (tracks)
     - Metal2 / Metal3 / Metal4 / Metal5
   * - A: state tables side by side facing north, node tables side by side
       facing south, 80 um pin channel between, 50 um row channel
     - 2,315.52 x 1,446.90
     - 57.9%
     - 26,227
     - 3,571 / 13,564 / 2,264 / 6,828
   * - B: as A, states facing south and node tables facing north, back to
       back, 80 um row channel, 104 um header band
     - 2,298.24 x 1,436.40
     - 60.4%
     - 40,706
     - 7,405 / 18,941 / 5,235 / 9,125
   * - C: as B with each table at its edge of the die, so both rows open in
       the middle (693 and 891 um)
     - 2,298.24 x 1,436.40
     - 60.6%
     - 8,866
     - 2,144 / 3,573 / 1,606 / 1,543
   * - D: as C with a 104 um row channel and an 80 um header band
     - 2,298.24 x 1,436.40
     - 60.2%
     - 2,536
     - 927 / 880 / 477 / 252

.. image:: s1_01_arra_congestion.png
   :width: 45%
.. image:: s1_01_arrb_congestion.png
   :width: 45%
.. image:: s1_01_arrc_congestion.png
   :width: 45%
.. image:: s1_01_arrd_congestion.png
   :width: 45%

Red marks vertical and blue horizontal overflow, over the macro outlines.

In A the key and the node tables' logic crowded the 80 um pin channel and
the 50 um row channel (blue), and the paths between the header band and the
lane row had to go round the rows' ends. B moved the node logic into the
header band, but with both rows closed in the middle the router took the
vertical demand straight across the node and state tables, where Metal2 and
Metal4 are blocked (the red column in the middle). C split both rows at the
middle, which cut the overflow to a third; what was left lay in the row
channel on the way to lanes 0 and 3 and at the top of the channels next to
the middle. D took 24 um from the header band for the row channel and
reached 2,536 tracks. D is the floorplan of the first full pass.

A was placed on the estimated 3.350 mm2 die and read 57.9%, which with the
3% or so that the tree and repairs add would land near 61%. B to D use
3.301 mm2, the least die on which the arrangement's 1,436 um of height fits
at 1.6:1, and place at about 60.4%, near 62% once routed.

Not run: no arrangement was taken past placement except D; the congestion
after the tree is in the first full pass (runs/s1_02_first_pass.rst).
