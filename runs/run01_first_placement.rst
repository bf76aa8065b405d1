run01: outline and first placement
==================================

This run answers review finding R7: the outline is derived from the trial synthesis, and the first
placement shows the utilization and density it leads to.

Outline from the trial synthesis
--------------------------------

The trial synthesis of the HEAD RTL gave 31,461 cells with 704,198 um2 of standard-cell area. The outline
rule gives::

   macros with halos              3,816,183 um2
   1.2 x 704,198 / 0.62           1,362,964 um2
   rule                           5,179,147 um2   (5.18 mm2)

The macro columns need more than that. With the lane channels at 110 um and two 8 um halos between the rows,
the floorplan script set the die to 3,273.12 x 2,045.40 um (6.695 mm2). Its lane channels measured 117.3 um
from macro edge to macro edge, and the gap between the macro rows was 16.5 um, so no row of cells fitted
between the rows.

First placement
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - utilization (cells over core less macros and halos)
     - 34.9% (964,098 um2 over 2,762,278 um2)
   * - setup at placement (ideal clocks, slow corner)
     - WNS -1.71 ns, TNS -55.19 ns
   * - worst path
     - slice lane compare into ``s10_profile``
   * - global-route overflow (reserves 0.65, 0.5, 0.15, 0.15)
     - 21,237 (Metal2 15,895, Metal4 5,185)

The utilization is about half the 62% target because the logic is a third of the planned 95,000 cells.
The outline is still fixed by the macro columns and not by the cells, so more logic will fill the channels
before it changes the die.

The layout picture and the density map show where the cells went. The node channels and the bands are
evenly filled. The lane channels chB and chB' are packed, while chA and chA' hold little besides the rule
read registers and the frame-data stage.

.. image:: run01_baseline_layout.png

.. image:: run01_baseline_density.png

The density map gives the cell area in 20 um bins, white for a full bin. It was drawn by
``scripts/congestion_map.py --density-bin 20`` from the same placement, rerun from commit a6ce044 with its
own flow.
