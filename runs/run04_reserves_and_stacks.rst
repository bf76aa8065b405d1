run04: track reserves, row via stacks and setup repair at placement
===================================================================

With the channels at 136 um (run02) chB still overflowed by 14,886 tracks. Three changes went into this run,
each judged at placement and global route first.

Track reserves
--------------

At a reserve of 0.65 the global router sees 35% of the Metal2 tracks. R9's track count assumed most of them,
because the lane channels carry their key bus on Metal2 and Metal4. The same placement as run02 was routed
again with other reserves:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3 reserve
     - Overflow
   * - 0.65, 0.5
     - 14,886
   * - 0.5, 0.5
     - 6,246
   * - 0.4, 0.5
     - 1,584
   * - 0.4, 0.4
     - 601
   * - 0.25, 0.3
     - 509

We took 0.4 on Metal2 and Metal3 (``flow/route_layers.tcl``), since lower values gained little. Metal4 and
Metal5 stay at 0.15. The placer's routability mode now reads the same reserves.

Row via stacks
--------------

Each TopMetal1 strap fed the Metal1 rails through a 4 um wide via stack at every second row, which blocks
about eight Metal2 and Metal4 tracks over the whole channel height. In a 136 um lane channel the seven straps
took about a fifth of the vertical tracks. Only every other strap pair (80 um pitch) now drops stacks. The
other straps remain, joined to Metal5 and TopMetal2 in the second grid pass, so the sheet resistance of the
TopMetal1 layer is unchanged. The 10,065 stacks left hold about 100,000 Via1 cuts against the 15,900 to
21,600 that the plan's electromigration table asks for over the die.

With the reserves already at 0.4, this took the overflow from 3,890 to 886 (table below).

Setup repair at placement
-------------------------

Detailed placement now runs ``repair_timing -setup`` on ideal clocks. In the first try it repaired on
global-placement positions, and legalization then moved some cells by up to 216 um out of the full channel,
leaving a weak gate on a long wire (1.92 ns of slew)::

   2    0.15    1.92    1.56    3.67 ^ _21781_/Y (sg13g2_a21oi_1)
   ...                                  -0.32   slack (VIOLATED)

Repair now runs after a first legalization, followed by a second one that moves nothing. Chains of more than
four rebuffer cells are removed afterwards and the wires they drove repaired again. Two chains of 19 cells in
all were found, and their removal did not cost slack.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Changes
     - Overflow
     - WNS (ns)
   * - run02
     - channels 136 um
     - 14,886
     - -0.49
   * - reserves and repair
     - + reserves 0.4, repair before legalizing
     - 3,890
     - 0.00
   * - stacks
     - + row stacks at 80 um
     - 886
     - 0.00
   * - repair after legalizing
     - + repair after legalizing
     - 32
     - 0.00

The RTL changed under the last two rows (rtl a252f26a, 2,600 fewer cells), so part of their gain is the
RTL's. The last row is run04. Its remaining 32 tracks lie in the south half of chB and chB' (vertical) and
in the row gap beside chB and chC1 (horizontal):

.. image:: run04_congestion.png

What is not checked here: the effect of the halved row stacks on electromigration. The project's own
electromigration check needs the currents of a whole sign-off run, which has not been made on this layout.
