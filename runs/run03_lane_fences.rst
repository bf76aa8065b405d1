run03: region constraints for the lane logic (failed)
=====================================================

We tried to hold the compare logic of each lane in its own channel, since the placer had moved lanes 0 and 1
into chB (run02). Each lane's logic was traced forward from its rule read registers, and the cells reached
from one lane only (9,396 in both slices) were put into an inclusive region over that lane's stretch of
channel. These runs stopped after detailed placement, without scan stitching, and their global route ran at
both the old reserves (Metal2 0.65, Metal3 0.5) and the new ones of run04 (0.4, 0.4).

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow at 0.65
     - Overflow at 0.4
   * - no regions
     - 12,089
     - 2,916
   * - lane logic in its own channel
     - 46,558
     - 13,758
   * - key registers in the bands above and below the lanes
     - 25,974
     - 3,802
   * - both
     - 89,141
     - 39,391
   * - lane logic in its channel, key registers beside lanes 2 and 3
     - 45,900
     - 11,207

Every variant was worse. With the lane logic held in its channel, the cells bunched at the region's ends,
towards key registers that lay outside, and total wire demand rose by about a third (1.24 M against 0.92 M
gcell tracks). With the key registers in the bands, the compare logic gathered at the channel mouths.
A region over the whole channel height, gap included, stopped detailed placement (DPL-0036).

Decision: no placement regions. The lane logic stays where the placer puts it, and the key copy for each
lane channel is asked of the RTL.
