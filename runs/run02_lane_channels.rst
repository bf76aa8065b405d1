run02: congestion in the lane channels
======================================

This run answers review finding R9. The global-route congestion of the first placement was read before the
channel widths were fixed.

What was seen
-------------

Nearly all overflow of run01 is vertical, on Metal2 and Metal4, along the whole height of chB and chB'. The
worst spot is where chB meets the 16 um gap between the macro rows::

   Metal2          233353        115282           49.40%             0 /  7 / 15895
   Metal4          697777        266913           38.25%             0 /  2 / 5185
   Total          2937399        956665           32.57%             3 /  9 / 21237

.. image:: run01_baseline_congestion.png

Red marks vertical overflow and blue horizontal, over the macro outlines (green).

Diagnosis
---------

The cells in each channel were counted by the name of the logic they belong to, and the compare logic of
each lane was traced forward from its rule read registers. Each slice copies the key once for each pair of
lanes (``s7_key`` to ``s9_key``), and a copy feeds the lanes of both chA and chB. The placer puts those key
registers in chB, next to the node channel that feeds them, and the compare logic of lanes 0 and 1 follows
the 245 key bits rather than its 128 rule bits:

.. list-table::
   :header-rows: 1

   * - Channel
     - Logic cells
     - Compare cells of lane 0 (slice 0)
   * - chA
     - 541
     - 340
   * - chB
     - 3,382
     - 822

So chB carries the compare logic of all four lanes of its slice. Its global routes cross a cut at
y = 1,400 um with 386 vertical wires, of which 216 are key bits (86 straight from ``s9_key``, 130 behind
their buffers) and 55 are rule words from chA. The review's count of about 276 wires for one key and its
control holds, but the channel takes it twice.

Fix
---

The lane channels get what the 7 mm2 outline allows: 136 um instead of 118 um, with a die of
3,345.12 x 2,090.34 um (6.992 mm2). The row gap then grows from 16.5 to 61.4 um, which holds about 45 um of
rows between the halos. The plan's least gap of 46 um and R9's least lane channel of 130 um are now errors in
the floorplan script and failures in ``scripts/check_floorplan.py``, which was seen to fail on the run01 DEF
(lane channels of 117.3 um, row gap of 16.5 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Lane channel
     - Density
     - Overflow
     - WNS (ns)
   * - run01
     - 118 um
     - 0.70
     - 21,237
     - -1.71
   * - 130 um
     - 130 um
     - 0.70
     - 18,052
     - -0.59
   * - run02
     - 136 um
     - 0.70
     - 14,886
     - -0.49
   * - lower density
     - 136 um
     - 0.55
     - 14,934
     - -1.06

A lower placement density spreads the cells but moves none of the key wires out of chB, so it stays at 0.70.
The wider channels alone leave 14,886 tracks of overflow. The proper cure is in the RTL: a key copy for each
lane channel instead of each pair of lanes would keep the compare logic of lanes 0 and 1 in chA. Until then
the layout works around it (run03 to run05).
