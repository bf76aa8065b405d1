run09: wide row stacks, a wider north tap pair and the whole sign-off
=====================================================================

This run is the flow of commit 0164ac3 on the RTL of commit 772aabc (unchanged since RTL freeze), built in
``build/pcl`` with 8 threads on a machine with an empty build folder, and judged by ``make signoff``: the
whole ``signoff run signoff/pcl.toml --record`` and then every own check. The sign-off verdict is SIGNOFF
PASS in all three modes (func, mbist, shift) at all three corners, and every own check passes except
utilization, which stays open in ``signoff/pending``.

Before the change, the flow of run08 (commit 7a66bdd) was built again from an empty folder on this machine
and signed off with ``make signoff``. It gave SIGNOFF PASS and the same 16 recorded figures in
``runs/signoff.csv`` as run08, and the own EM check read the same 1.207 at the same stack.

Causes and fixes
----------------

run08 left 7 row via stacks over half the Via1 limit at 1.25 times peak power. The analysis' currents show
two causes. Six VSS stacks in the top three rails next to the middle and east north taps (1.00 to 1.09)
sat where the rails still carry part of the tap's east-west current into the TopMetal1 straps nearest the
tap. The seventh (1.21) was the stack beside the packet clock's root buffer, a ``buf_16``. Under a 4 um
strap a stack has ten cuts on each of Via1 to Via4. The Via1 to Via4 cuts have 20 ohm each in the
technology LEF, so a ten-cut stack has about as much resistance as 40 um of rail, and a lower-resistance
stack draws more of the lateral current. That would explain why the wider TopMetal1 straps of the pd5 trial
in run08 made the stacks by the tap worse, not better (its placement also differed, so the trial alone does
not show it).

Changes, in commits 8d0b86d and 0164ac3:

* ``flow/row_stacks.tcl`` replaces a ten-cut stack with a twenty-cut one (8 um along the rail, under the
  same strap) where the rail runs under the whole array. ``flow/pdn.tcl`` widens the 1,290 stacks in the
  top 160 um of the core within 200 um of a north tap, and ``flow/cts.tcl`` the 180 stacks beside the
  clock tree's 103 drive-16 buffers once the tree is built.
* The north tap pair keeps 6 um between its straps and to the next strap south instead of 10 um (TM2.bR
  asks for 5 um), so VSS grows from 21.6 to 25.6 um and VDD from 30 to 35 um (VDD 2018.76 to 2053.76 um,
  VSS 2059.76 to 2085.34 um). The tap points are unchanged.
* The routed ECO repairs setup to a margin of 0.08 ns instead of 0.03 ns (see the trials).

Trials
------

Each trial was built from the same synthesis and floorplan and judged with ``signoff run --only
ir,slack,routing,antenna,electrical`` and ``make check-em``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (ns)
     - Worst EM ratio
     - Kept
   * - em1
     - wide stacks only
     - +0.051
     - Via1 0.954; Metal1 1.065 on a cell's supply pin on the top VSS rail beside the middle tap
     - yes
   * - em2
     - em1, and no TopVia2 on the tap pair within 100 um of a north tap
     - +0.051
     - Via1 1.263 at the first wide stack beyond the 100 um, which then took half the tap's current
     - no
   * - em3
     - em1, and the tap pair 6 um apart
     - +0.001
     - pass, Via1 0.942, Metal1 0.910
     - yes
   * - em3, ECO margin 0.08
     - em3 with the ECO's setup margin at 0.08 ns
     - +0.088
     - pass, 0.942
     - yes, this is run09

In em3 the ECO left a path from a lane's read-data register into ``s10_rule`` at +0.045 ns by its own
estimate. After its cells were routed and 125 hold buffers added, sign-off read it at +0.001 ns. With the
0.08 ns margin the ECO resized 8 cells (27 endpoints, worst -0.23 ns before) and sign-off reads +0.088 ns.

Global routing after the tree ended 406 tracks over the layer reserves against 325 in run08, with free
tracks on every edge, and detailed routing left no violation.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - run08
     - run09
   * - verdict
     - SIGNOFF PASS, 30 checks pass, 4 not applicable
     - SIGNOFF PASS, 30 checks pass, 4 not applicable
   * - setup slack, slow corner
     - +0.085 ns
     - +0.088 ns
   * - hold slack, fast corner
     - +0.048 ns
     - +0.068 ns
   * - electrical
     - 28 of 28 items
     - 28 of 28 items
   * - routing, antenna
     - pass, 0 router violations
     - pass, 0 router violations
   * - drc (main rules)
     - pass, 1,695 s
     - pass, 1,434 s
   * - lvs
     - pass
     - pass, 1,272 s
   * - static IR drop
     - 0.40% (4.74 mV)
     - 0.41% (4.88 mV VDD, 4.71 mV VSS)
   * - peak power
     - 139.0 mW
     - 142.1 mW on the workload, typical corner
   * - cells after routing
     - 47,706 placed, 1,013,711 um2
     - 47,806 placed, 1,019,283 um2

Lines from the report::

   PASS  slack        63 of 63 items passed, 302 s
   PASS  electrical   28 of 28 items passed, 299 s
   PASS  power        4 of 4 items passed, 383 s
   PASS  gatesim      24 of 24 items passed, 455 s
   PASS  clocks       24 of 24 items passed, 677 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  routing      6 of 6 items passed, 764 s
   PASS  mutants      2 of 2 items passed, 808 s
   PASS  lvs          11 of 11 items passed, 1272 s
   PASS  drc          3 of 3 items passed, 1434 s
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
     - pass, pkt_clk insertion 1.681 to 2.113 ns and skew 0.432 ns slow, 0.728 to 0.958 ns and 0.230 ns
       fast, 50 SRAM clock pins included; tree slew at most 0.110 ns against Liberty's 0.6 ns
   * - check-em
     - pass, worst 0.942 (Via1, VSS stack at 1480.08, 1878.66 um), Metal1 0.910, TopMetal2 0.163
   * - check-tm2
     - pass, closest neighbour of a wide line 6 um
   * - check-utilization
     - open (signoff/pending), 33.3%
   * - equiv
     - pass, the final netlist equals the RTL

The EM check's table::

   layer          items      worst    limit unit     ratio  where
   Metal1        677423     0.4549      0.5 mA/um    0.910  VSS (1682.93, 2067.34), 0.1183 mA
   Via1           20626     0.1883      0.2 mA/um2   0.942  VSS (1478.51, 1878.66), 0.06799 mA
   Metal4         18050     0.1023        1 mA/um    0.102  VSS (1561.28, 1815.28), 0.4521 mA
   Metal5          3244    0.07688        1 mA/um    0.077  VSS (1678.09, 2067.66), 0.04766 mA
   TopVia1        34989     0.2084      0.7 mA/um2   0.298  VDD (1259.91, 1833.54), 0.1471 mA
   TopMetal2      23021      1.301        8 mA/um    0.163  VDD (2221.06, 11.34), 13.01 mA
   em_check: pass, worst ratio 0.942

Weaknesses left
---------------

* The margins are small: the worst stack is at 0.942 and the top VSS rail beside the middle tap at 0.910.
  Both depend on where the placer puts the header input register and the clock buffers, so a layout change
  can push them over again. The worst stack (1480, 1879 um) is a ten-cut stack just south of the widened
  band, at the north edge of the policer's state macros.
* The flow's own recovery check on the reset tree read -0.15 ns before the ECO margin was raised, while
  sign-off read +1.87 ns on the same layout; the two disagree on that path and the cause has not been
  looked for.

Not run or not checked
----------------------

The kit's extra DRC rules (left out in the configuration; their latch-up deck had not finished after 180
minutes in run06) and density. The constraints set no clock slew limit, so the clock check holds the tree to
Liberty's max_transition only.

.. image:: run09_final_layout.png
