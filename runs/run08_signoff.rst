run08: routed ECO, north tap straps and the whole sign-off
==========================================================

This run is the flow of commit 518fb5b on the RTL of commit 772aabc, built in ``build/pcl`` with 8 threads,
and judged by ``make signoff``: the whole ``signoff run signoff/pcl.toml --record`` and then every own check.
The sign-off verdict is SIGNOFF PASS, with all three modes (func, mbist, shift) at all three corners. Of the
own checks, the supply electromigration check fails and utilization stays under its target.

Causes and fixes
----------------

The layouts of run07 met setup in the flow by 0.04 ns and missed it in sign-off by 0.007 ns. The gap is the
extraction: sign-off reads the kit's rules with capacitance 12% over nominal at the slow corner and 12% under at
the fast one, and the flow timed its routes at nominal. The failing path had an ``a21oi_1`` driving 130 fF at a
slew of 1.67 ns. The final stage now times the same scaled extraction, and a new ECO stage between detailed
routing and filler repairs slew, capacitance, setup and hold on it, locks every cell it does not touch around
detailed placement, and routes only the touched nets again. The first ECO read the other modes' scenes without
wires and added 927 hold buffers for a hold miss of -0.79 ns that sign-off does not see. With each scene given
its corner's parasitics, the ECO resized 18 cells and added 7 buffers for slew, capacitance and 4 setup
endpoints (worst -0.13 ns, +0.02 ns after), and 219 hold buffers for the hold margins of the registers (0.05 ns)
and SRAM inputs (0.1 ns).

::

   before the ECO:
   worst slack max -0.13
   worst slack min 0.05
   eco: 337 cells added, resized or moved, 625 nets to route again
   after the ECO:
   worst slack max 0.02
   worst slack min 0.08

Run07 left 41 row stacks over the electromigration limit, all near the north taps. The currents showed why:
the outermost TopMetal2 strap's voltage fell by about 1.6 mV from a tap to the midpoint between taps, and the
Metal1 rails of the top rows, beside it, carried up to 0.25 mA of that east-west current through the stacks
next to the tap. The north pair is now 30 um (VDD) and 21.6 um (VSS) wide. The top rows' rails fell from
1.13 to 0.79 of their limit, and only 7 stacks are left over it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - run07 (pd3-ci)
     - run08
   * - verdict
     - not run in whole
     - SIGNOFF PASS, 30 checks pass, 4 not applicable
   * - setup slack, slow corner
     - -0.007 ns
     - +0.085 ns
   * - hold slack, fast corner
     - not read
     - +0.048 ns
   * - electrical
     - 86 fF against 64 fF at an SRAM output (pd3)
     - 28 of 28 items
   * - routing, antenna
     - pass
     - pass, 0 router violations
   * - drc (main rules)
     - not run
     - pass, 3 of 3 items, 1,695 s
   * - static IR drop
     - pass
     - 0.40% (4.74 mV)
   * - peak power
     - 142 mW
     - 139.0 mW

Lines from the report::

   PASS  slack        63 of 63 items passed, 334 s
   PASS  electrical   28 of 28 items passed, 323 s
   PASS  gatesim      24 of 24 items passed, 715 s
   PASS  clocks       24 of 24 items passed, 826 s
   PASS  routing      6 of 6 items passed, 937 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  lvs          11 of 11 items passed, 1519 s
   PASS  drc          3 of 3 items passed, 1695 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   SIGNOFF PASS pcl: 30 passed; not applicable: frozen, rebuilt, levels, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-scan
     - pass, 16 chains of 653 to 654 flops, 4,096 bits compared on the final netlist
   * - check-xprop
     - pass on the RTL and the final netlist, no control output unknown over 1,000 cycles
   * - check-clock
     - pass, pkt_clk insertion 1.756 to 2.238 ns and skew 0.481 ns slow, 0.745 to 0.989 ns and 0.245 ns
       fast, 50 SRAM clock pins included
   * - check-em
     - FAIL, 7 of 20,626 row stacks over half the Via1 limit at 1.25 times peak power, worst 1.207 times
       (VDD at 1419.29, 1285.20 um), the rest VSS stacks under the north taps at 1.00 to 1.09
   * - check-tm2
     - pass, closest neighbour of a wide line 10 um
   * - check-utilization
     - open (signoff/pending), 33.1%
   * - equiv
     - pass, the final netlist equals the RTL

The worst stack feeds the row of the packet clock's root buffer (``clkbuf_0_port_buffer21517``,
a ``buf_16`` that switches 196 fF), which draws 41 uA of the 70 uA through that stack. The six VSS stacks
lie under the middle north tap, where the clock port's first buffers, the leaf buffers of the top rows and
the header ports' input buffers sit. There the top rows' VSS rails still carry current away from the tap,
since the VSS strap of the north pair could only be widened to 21.6 um before the die edge.

Trial with wider straps
-----------------------

A trial in ``build/pd5`` widened every TopMetal1 strap from 4 to 6 um (14 cuts a stack instead of 10). It
routed clean and passed slack (+0.058 ns setup, +0.059 ns hold), electrical, antenna and static drop, but
global routing ended 6,712 tracks over the layer reserves instead of 325, since the stacks' Metal2 to Metal4
pads block more vertical tracks. Its worst stack moved to the middle north tap, at 1.161 times the limit,
because the wider strap under the tap draws more of the tap's current. It was not adopted.

The trial also showed a fault in ``scripts/em_check``: the grid analysis splits a wide via array into
parallel segments, and each was held to the whole array's cut area, which read 0.42 where the sum is 1.16.
The check now sums the segments of each array. On run08 that changes only the TopVia figures (TopVia1
0.231 to 0.289, TopVia2 0.067 to 0.079). Wide straps are still judged a segment at a time over their
whole width, which the TopMetal ratios of 0.17 and below leave room for.

Not run or not checked
----------------------

The kit's extra DRC rules (left out in the configuration; their latch-up deck had not finished after 180 minutes
in run06), density, and the clock slew own check, since the constraints set no clock slew limit.

.. image:: run08_final_layout.png
