The AHB repair at every level
=============================

The AHB slave's repair (a STATUS read right behind a STATUS write, the
packet-reset view after a fabric reset) and the tighter ``fab_rst_n`` budget
of 6.25 ns change pcl's netlist and its timing, so every level was laid out
again. This record follows the runs from the first new layout of pcl to the
layouts of release 1.6: pcl run26, pcl-eco1 e22d and pcl-s1 s1h. Every
layout is ``make gds NUM_THREADS=8`` with the level's ``BLOCK``.

pcl: the ECO's margin
---------------------

run21 is the new netlist on run20's flow. Sign-off's slack check read
+0.083 ns of setup and +0.081 ns of hold, under the plan's margin of 0.1 ns:
the routed ECO repairs to 0.08 ns, and its first call had reached +0.083 ns
by sizing alone. run22 repairs to 0.15 ns, as pcl-s1 already did, and its
second call reached +0.151 ns. Sign-off passed on run22 with +0.149 ns and
+0.081 ns. The path from ``fab_rst_n`` into the packet side's fabric-reset
synchronizer, under the crossing bound of 8.0 ns, had +0.34 ns on run21.

pcl: supply EM on run22
-----------------------

The EM check failed on run22 at 1.072 of its limit, where run20 had read
0.997 on the same grid:

.. code-block:: text

   1  1.072  Metal1                   VDD (1808.38, 22.68)-(1808.65, 22.68), 0.2357 mA, 0.5358 mA/um (file)
   2  1.061  Metal1                   VDD (263.71, 1753.92)-(263.79, 1753.92), 0.2335 mA, 0.5307 mA/um (file)
   3  1.053  Via4, Via2, Via1         VDD (2386.08, 1821.96) 30 cuts, 0.2282 mA, 0.2107 mA/um2 (file)
   5  1.020  Metal1                   VDD (2392.51, 1821.96)-(2394.26, 1821.96), 0.2245 mA, 0.5102 mA/um (file)
   6  1.003  Via4                     VDD (2186.08, 45.98) 162 cuts, 1.173 mA, 0.2005 mA/um2 (file)

The items lie in the bands next to the taps. At (1808, 22.68), 187 um west
of the east south tap, where the south tap strap's TopVia2 cuts are full
(from 120 um on), the strap carried 10.7 mA down into the stack there, and
the rails at y 15.12, 22.68 and 30.24 um beside it carried 0.15 to 0.24 mA
each, where the cells on them draw a few tens of uA. The stack at
(2386, 1822) stands 108 um from the east north tap, just past the 100 um of
single cuts. The rails beside such stacks carry part of the tap's current
sideways. We ran grid trials on run22's routed layout with its sign-off
powers (``make grid-trial``), judged with the EM check's power-table bound
as ``make check-em`` runs it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Tap vias north / south (single cuts out to, um)
     - Row stack cuts by the north taps
     - Worst rail or row stack
     - Worst macro hookup
   * - r22_base
     - 100 / 120
     - 30
     - 1.072
     - 1.003
   * - r22_t1
     - 140 / 200
     - 30
     - 1.008
     - 1.021
   * - r22_t2
     - 160 / 200
     - 30
     - 1.008
     - 1.048
   * - r22_t3
     - 140 / 160
     - 30
     - 0.998
     - 1.202
   * - r22_t5
     - 150 / 200
     - 30
     - 1.006
     - 1.028
   * - r22_t9
     - 150 / 200
     - 31
     - 0.989
     - 1.028

r22_t6 (r22_t1 with TopMetal1 straps of 13.5 um) put an 18-cut macro
hookup at 1.087 and was dropped. Wider single-cut zones spread the turn-down
over more straps and move current to the macro hookups, which the supply
via repair mends on the routed layout (below). The tap vias alone leave
the placement as it was (``make place`` of r22_t1's settings gave run22's
placement exactly), but 31 cuts, the most that a 13 um strap holds, widen
the stacks before placement, so run23 is a new layout.

run23 took the tap vias of r22_t5 and the 31-cut stacks. Its flow read
+0.12 ns of setup and +0.10 ns of hold, and sign-off's power and IR checks
(``signoff run --only power,ir``, 338.1 mW) with the EM check's script on
their currents gave:

.. code-block:: text

   1  1.033  Via4                     VDD (906.08, 237.06) 162 cuts, 1.208 mA, 0.2066 mA/um2 (file)
   2  1.019  Via4                     VDD (788.93, 45.98) 90 cuts, 0.6619 mA, 0.2037 mA/um2 (file)
   3  1.012  Via4                     VDD (2666.08, 1724.65) 162 cuts, 1.184 mA, 0.2024 mA/um2 (file)
   4  1.003  Metal1                   VDD (2326.63, 1852.20)-(2328.01, 1852.20), 0.2208 mA, 0.5017 mA/um (file)

Trials on run23 with its own powers and the north single cuts out to 140 or
170 um read 1.078 and 1.091 on north rails, so 150 stays. The three macro
hookups take the supply via repair of release 1.4's ECO (now
``flow/supply_repair.tcl``): more Via4 arrays on the rest of the hookup's
pin bar under a Metal5 strip. On the routed layout it found every bar's
Metal5 taken by signal wires (run24, the same DEF as run23), so the repair
now runs in the global route stage, before the routing. run25 placed
1,644 cuts along the whole 146 um bar at (906.08, 237.06), over the arrays
of two other straps on it, and the router marked 690 cut shorts and
spacings there; run26 stops the new cuts 0.3 um short of a bar's other
arrays (648 cuts there, 384 and 312 at the other two) and routes clean.
The list of hookups, ``flow/pcl_supply_hot_spots.txt``, is written by
``scripts/em_hot_spots.py`` from run23's EM report; the hookups stand where
the floorplan and the grid put them, so it holds for run26.

run26 routes clean with +0.11 ns of setup in the flow, and its whole
sign-off passed (``make signoff-block``, 30 checks) with +0.116 ns of setup
and +0.109 ns of hold. Its EM check passes at 0.986, the repaired hookup at
(906.08, 237.06):

.. code-block:: text

   1  0.986  Via4                     VDD (906.08, 237.06) 162 cuts, 1.154 mA, 0.1973 mA/um2 (file)
   2  0.955  Via1, Via4               VSS (326.08, 1840.86) 31 cuts, 0.2137 mA, 0.191 mA/um2 (file)
   4  0.937  Metal1                   VDD (2654.59, 1844.64)-(2655.68, 1844.64), 0.2061 mA, 0.4685 mA/um (file)
   em_check: pass, worst ratio 0.986

The north rail that read 1.003 on run23 is not among the ten worst: run26 is
run23's placement, routed again round the three Metal5 strips, and the
currents moved with the routing. The margin is 1.4%.

pcl-eco1: from an ECO to a full layout
--------------------------------------

The functional ECO of YELLOW_COUNT, rerun on run21 as the new start layout
(eco4), placed its cluster at (2220, 341) um, 297 um from its anchors'
mean, and the tap on ``u_regs.hand_addr[2]`` loaded that start flop with
0.22 pF (clock to output 1.29 ns). The register read path into
``u_regs.ack_rdata[17]`` ended at -1.249 ns, and the same with the start
nets of failing paths freed for new buffers (eco4b, ``ECO_FREE_NETS=1``),
since the repair added none there. With a new pcl layout at every level,
the ECO no longer keeps any mask, so pcl-eco1 is now laid out in full from
the patched sources with pcl's floorplan (``BLOCK=pcl-eco1``).

e22a placed freely and stopped at -0.08 ns (sign-off's slack check:
-0.080 ns setup, +0.110 ns hold). The routed ECO's setup repair goes by the
worst end, and that end was the fabric reset's path into the packet side's
synchronizer, which it could bring to +0.008 ns and no further: the
synchronizer's first stage sat 290 um from the ``fab_rst_n`` pin, and the
6.25 ns budget and the fabric tree's mean latency of 0.86 ns leave 0.58 ns
inside the block under the 8.0 ns bound (setup 0.31 ns included). 28
packet paths stayed under the margin and lost 0.1 ns more in the routing.
e22b holds that flop in a 40 x 20 um box beside the pin
(``PLACE_GUIDES``): the path has +0.50 ns, and sign-off passed with
+0.158 ns of setup and +0.065 ns of hold.

e22b's EM check failed on one macro hookup alone, the VDD Via4 array at
(2186.08, 45.98) at 1.003, with every rail and row stack at 0.974 or less.
e22c put the supply via repair into e22b's final stage: 312 Via4 cuts on
that pin bar, with no other net within reach on Metal5; its sign-off was
stopped when the repair moved before the routing. e22d is e22b with the
repair in the global route stage (the same 312 cuts), routed again. Its
whole sign-off passed with +0.078 ns of setup, 0.08 ns less than e22b's
after the new routing (the worst path runs from a lane's rule bank output
``rdata[7]`` to ``s10_rule[1]`` in slice 1), and +0.080 ns of hold. The
hookup now reads 0.780, and the EM check passes at 0.986, a Metal1 rail
segment at (605.91, 1852.20) in the top row under the west north tap.

pcl-s1
------

s1h is the new netlist on s1g's flow and settings. Sign-off passed with
+0.116 ns of setup and +0.082 ns of hold, the fabric reset's path has
+0.30 ns, and the EM check reads 0.906 at worst. Its grid keeps the tap vias
and stacks of s1g.

The kit's density and extra DRC rules on run26
----------------------------------------------

``make extra-drc`` ran the kit's extra DRC rules over run26's GDS in the
work tree: drc passes 3 of 3 items in 5,384 s, with the SRAMs as black
boxes.

``make density`` ran over run26's GDS in the work tree (606 s and 2,476 s
for its two deck runs): every maximum rule passes, TopMetal1 at 63.41% of
the block against 70% and the highest routing window Metal4 at 39.83%
against 75%. The block is not filled, so the minimum rules are left to the
chip's fill: Activ (32.23%), Metal1 (33.40%), Metal2 (28.88%), Metal3
(32.80%) and Metal5 (21.10%) are under the block minimum of 35%, and 28
Metal5 windows are under 25% (19.13% at the lowest).

Before and after
----------------

Sign-off's figures (``make signoff-block``, whole sign-off and the own
checks) of the released layouts and of the layouts of release 1.6:

.. list-table::
   :header-rows: 1

   * - Figure
     - run20 (1.2)
     - run26 (1.6)
     - eco3u (1.4)
     - e22d (1.6)
     - s1g (1.5)
     - s1h (1.6)
   * - Setup / hold (ns)
     - +0.120 / +0.112
     - +0.116 / +0.109
     - +0.029 / +0.061
     - +0.078 / +0.080
     - +0.163 / +0.093
     - +0.116 / +0.082
   * - fab_rst_n budget (ns)
     - 5.0
     - 6.25
     - 5.0
     - 6.25
     - 5.0
     - 6.25
   * - Power (mW)
     - 335.3
     - 337.9
     - 336.1
     - 336.1
     - 202.9
     - 203.3
   * - IR drop, VDD
     - 0.40%
     - 0.44%
     - 0.40%
     - 0.40%
     - 0.28%
     - 0.27%
   * - Supply EM, worst
     - 0.997
     - 0.986
     - 0.997
     - 0.986
     - 0.916
     - 0.906
   * - Utilization
     - 61.2%
     - 61.6%
     - 61.5%
     - 61.4%
     - 61.8%
     - 61.5%
   * - Synthesized cells
     - 28,851
     - 28,782
     - 28,935
     - 28,942
     - 20,506
     - 20,408
   * - Routed DEF sha256
     - 55451a61
     - 5c604fe2
     - 5541ed3e
     - e08bf6a7
     - b1a2cc88
     - b9b33c81

run26 and e22d were signed off in the work tree at commit be4f827, the last
change to the flow; s1h was signed off before it, on the routed DEF that
be4f827's flow rebuilds byte for byte. The views of each were written there
and stamped with be4f827, and ``make views`` passed all 20 files on each.

Not run or not met
------------------

- The aim of 0.9 for supply EM is missed on every level (0.986, 0.986,
  0.906).
- ``signoff run --release`` was not run on release 1.6. ``make signoff`` on
  a fresh clone of bd7d2bd beside the lock folder (76 minutes) rebuilt the
  three DEFs byte for byte and passed on every level with every own check.
- The kit's density rules ran on run26 only (every maximum passes, the
  minimums are left to the chip's fill), and its extra DRC rules
  ran on run26 only (``make extra-drc``: drc passes 3 of 3 items with the
  extra rules on, 5,384 s).
- Sign-off's mutant draws with seeds 2 and 3 were not run on the mended
  slave; the default draw scores 96.7% and 90% on pcl as before.
- The grid trials judge a rebuilt grid with a sign-off run's powers; run23
  and run26 were judged by sign-off itself.
