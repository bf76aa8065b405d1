run05: routability aim against the clock tree's wires
=====================================================

The placement of run04 routed with 32 tracks of overflow, but the tree adds about 1,800 buffers and 230 mm of
clock wire, and its trunk nets take double width and double spacing. The first run through the tree
(placement with both corners loaded, otherwise as run04) overflowed by 1,006 tracks at placement and by
2,328 after the tree.

Diagnosis
---------

Two tree variants on that placement separate the trunk rule from the rest:

.. list-table::
   :header-rows: 1

   * - Tree
     - Overflow after the tree
     - Insertion (ns, slow)
     - Skew (ns)
   * - all buffer sizes, trunk rule
     - 2,328
     - 1.70 to 2.09
     - 0.40
   * - all buffer sizes, no trunk rule
     - 1,492
     - 1.78 to 2.11
     - 0.33
   * - ``sg13g2_buf_4`` and larger, trunk rule
     - 2,719
     - 1.35 to 1.67
     - 0.31

The trunk rule costs about 800 tracks, and the rest of the tree about 500. Both land in the lane channels,
which the placer had filled to its default aim of a route demand equal to capacity.

Fix
---

The placer's routability mode aims at a lower ratio of route demand to capacity
(``GPL_ROUTABILITY_TARGET_RC_METRIC``), so that it swells the cells in crowded places early and leaves
tracks for what comes after placement:

.. list-table::
   :header-rows: 1

   * - Aim
     - Overflow at placement
     - Overflow after the tree
     - Setup after the tree (ns)
   * - 1.0 (default)
     - 1,006
     - 2,328
     - 0.16
   * - 0.9
     - 190
     - 1,449
     - 0.16
   * - 0.8
     - 99
     - 201
     - 0.16
   * - 0.75
     - 113
     - 249
     - 0.14
   * - 0.7
     - 20
     - 33
     - 0.21

We took 0.7. Utilization is unchanged (31.5%). The remaining 33 tracks lie on Metal5 over the macros,
in gcells where the SRAM grids' via stacks leave two to five tracks. The router reports that every one of
them still has free tracks, so they exceed only the reserve::

   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 33 tracks; all have free tracks.

A reserve of 0.05 on Metal5, or TopMetal1 straps at 80 um over the SRAMs as well, did not remove them
(25 and 57 tracks over the macros). Detailed routing therefore starts once no gcell edge is short of
tracks, which ``tools/check_global_route.sh`` checks. It was seen to fail on a log whose last pass left edges
without free tracks, and on one whose last pass did not finish.

The tree itself keeps all buffer sizes, with ``sg13g2_buf_16`` at the root. The larger buffers alone gave a
shorter tree but more overflow.
