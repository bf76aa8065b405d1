run10 to run14: closure at the 5.6 mm2 outline and the sustained peak
=====================================================================

These runs take trial C of the arrangements (runs/run10_arrangements.rst) to GDS and judge it at the
sustained peak power. Each was built with ``make gds`` on the RTL of commit 772aabc and judged with
``signoff run signoff/pcl.toml --only slack,ir,power`` (routing, antenna and electrical too for run10,
run12 and run13) and the project's EM check on that run's currents. run14 is the final layout: built in an
empty ``build/pcl`` with 8 threads from the flow of commit 4fc9b97, and judged by the whole ``make signoff``
(see the end of this record).

Peak power
----------

The power check reads only the workload's back-to-back phase (``FIGURE peak_from_ns`` 914,272 ns to
``peak_to_ns`` 946,144 ns, 3,984 cycles in which all 17 stages hold a header), at the typical corner. Split
by ``scripts/power_split`` from sign-off's per-instance power of run14. The whole run is the same check with
the window keys taken out, in an output folder of its own:

.. list-table::
   :header-rows: 1

   * - Part
     - Window (mW)
     - Whole run (mW)
   * - SRAM macros
     - 201.0
     - 30.0
   * - clock tree and gates
     - 24.2
     - 24.2
   * - registers
     - 88.2
     - 76.6
   * - logic
     - 22.7
     - 12.8
   * - total
     - 336.1
     - 143.6
   * - leakage, within the above
     - 0.023
     - 0.023

The window's SRAM power is the Liberty's: 21 single-port reads of 68.9 pJ and the state macros' reads and
writes at 125 MHz make 200.5 mW. The plan estimated 0.30 to 0.35 W in all, and the window reads 336 mW, so no
part is off by more than 20% except the clock, which the plan put at 70 mW and which reads 24 mW: the plan
counted 48 fJ a flop a cycle for the clock pin and its share of the tree, and the Liberty's clock-pin
energy of the scan flops is about a third of that. The whole run reads less than half the window, since
88% of it loads tables over the bus with no lookups, and the power tool multiplies the separate high-time
shares of each SRAM's enable and read pins, which rise together, so it counts a node table's reads at
about an eighth of their energy outside the window.

Grid changes and what they did
------------------------------

.. list-table:: Worst ratio to half the LEF limit at 1.25 times the peak, per layer
   :header-rows: 1

   * - Layer
     - run10
     - run12
     - run13
     - run14
   * - Metal1
     - 5.00
     - 1.57
     - 1.83
     - 1.71
   * - Via1
     - 5.41
     - 2.81
     - 1.70
     - 2.07
   * - Metal2
     - 0.22
     - 0.08
     - 0.12
     - 0.12
   * - Via2
     - 5.41
     - 2.81
     - 1.70
     - 2.07
   * - Metal3
     - 0.05
     - 0.02
     - 0.02
     - 0.03
   * - Via3
     - 5.41
     - 2.81
     - 1.70
     - 2.07
   * - Metal4
     - 0.42
     - 0.62
     - 0.63
     - 0.46
   * - Via4
     - 5.41
     - 3.81
     - 3.74
     - 2.39
   * - Metal5
     - 0.39
     - 0.17
     - 0.21
     - 0.86
   * - TopVia1
     - 1.39
     - 1.35
     - 1.35
     - 1.33
   * - TopMetal1
     - 0.63
     - 0.26
     - 0.27
     - 0.11
   * - TopVia2
     - 0.44
     - 0.21
     - 0.29
     - 0.18
   * - TopMetal2
     - 0.58
     - 0.38
     - 0.40
     - 0.34
   * - static IR drop
     - 1.17%
     - 0.66%
     - 0.60%
     - 0.47%

**run10** (trial C as it was, flow 45b2aac) met timing (setup +0.10 ns, hold +0.07 ns) and IR (1.17%), and
failed EM at 5.41. A third of all row stacks were over. They lay in the rows next to the macro rows, in the
north band's bottom rows and the south band. Each TopMetal1 strap over a macro column was cut 12 to 30 um
short of the band's piece on each side, so only the straps over the channels ran from the bands into the
die. The bands' rails carried the current from the band straps into the channel straps.

**run11** closed those gaps, left rows out of a 200 x 80 um box at each tap and widened the Metal5 straps over
the landscape macros from 3 to 5 um (commit 88f0085). Global-route overflow rose from 3,148 to 9,081 tracks,
mostly at the north band's middle box, where the header's two halves meet, and at the mouths of the stack's
pin channels. Detailed routing still had one marker after five repair rounds and an hour, and the run was
stopped in the ECO.

run12 and run13 were built with 6 threads, beside run11, from that flow with their settings on make's
command line; commit 4fc9b97 made them the defaults.

**run12** kept the unbroken straps without the boxes and with 3 um Metal5: IR fell to 0.66% and
the row stacks to 2.81, but the Via4 arrays that join the lane macros' Metal4 rails to the straps reached
3.81 on the macro edge next to each tap. Sign-off also failed by 0.022 ns of setup and 0.019 ns of hold on
one wire, fab_rst_n into the packet side's reset synchronizer: the shift mode's hold bound fought the func
mode's one-period bound there. The tester holds the reset pins high through shift, so that hold bound is
now dropped in the shift mode.

**run13** added the boxes at the south taps only: the row stacks next to the south taps fell from
2.81 to 1.70, and timing passed (+0.096 ns, +0.081 ns). The macro edges stayed at 3.74.

**run14** doubled the TopMetal1 straps to 8 um (keeping ten cuts a level in the row stacks, so that no signal
track is lost). The straps' resistance halves, the gradient near each tap flattens, and the macros' Via4 arrays
under a strap grow from 48 to 102 cuts: the worst fell to 2.39 and IR to 0.47%. The stack over the lane
macros now costs Metal5 tracks, and global-route overflow rose to 8,284 tracks (5,684 at placement), all
within the router's free tracks; detailed routing ended with no marker.

Where run14 stays over
----------------------

The EM check's ten worst elements on run14:

::

   1  2.390  Via4                     VDD (2337.29, 1724.65) 30 cuts, 0.5178 mA
   2  2.067  Via1 to Via4 (stack)     VDD (500.08, 1852.20) 20 cuts, 0.2984 mA
   4  2.058  Via4                     VSS (880.08, 51.61) 102 cuts, 1.516 mA
   5  2.046  Via4                     VDD (338.41, 1724.65) 60 cuts, 0.8862 mA
   6  1.963  Via1 to Via4 (stack)     VDD (2740.08, 264.60) 10 cuts, 0.1417 mA
   7  1.877  Via4                     VDD (420.08, 1724.65) 102 cuts, 1.382 mA
   9  1.814  Via1 to Via4 (stack)     VSS (520.08, 1848.42) 20 cuts, 0.2619 mA

(ranks 3, 8 and 10 are other levels of the same stacks). Over the limit are 63 macro Via4 arrays, 110 row
stacks, 70 Metal1 segments and 3 TopVia1 arrays (counted in doc/supply_em.rst). There are three causes:

* The lane macros under a north tap (W2, W3, E2, E3) and over a south tap (W4) take their current at the rails
  of their edge that faces the tap. A macro's own grid joins its Via4 arrays, so it draws from the strap points
  of highest voltage, next to the tap.
* The top rows under a north tap carry part of the edge strap's east-west current, as before.
* 60 of the 110 row stacks over the limit are on VDD rails in the lane channels chB (x 692.94 to 785.28 um)
  and chA' (x 2,690.70 to 2,783.04 um). There two of the three VDD straps of the 92 um channel lie over the
  channel's edges, where the rails end short of them, so 208 of the 223 VDD rails in each channel reach only
  one stack, at x = 740.08 or 2,740.08 um, which then feeds the whole rail. The stack at (2740.08, 264.60) is
  also 21.1 um from a drive-16 clock buffer, just beyond the 20 um within which its stack would be widened.

A wider grid alone removes none of these. The macro edges would need about twice their Via4 cuts, the top rows
a tap region with no rows (which run11 showed the north band cannot spare), and the two lane channels straps
placed within their rows. This stays open in ``signoff/pending``.

The EM check also fails on 169 TopVia1 arrays at crossings of the lateral Metal5 straps, 134 of them on four
east-west lines (y about 119, 471, 1,238 and 1,590 um) across both lane rows: the analysis' current files hold
no segment for them, so they are not judged. Why the analysis leaves them out was not looked into.

.. image:: run14_route_congestion.png

Final sign-off of run14
-----------------------

``make signoff`` at commit 25964fa (the flow of 4fc9b97, whose build was not touched) ended in SIGNOFF PASS:
30 checks pass and 4 do not apply (frozen, rebuilt, levels, record), in func, mbist and shift at the slow,
typical and fast corners. The first whole run, at commit 9938fb0, failed only the crossings check: the stitch
by location had made ``u_ahb.command_addr[9]`` the last flop of the sixteenth chain, where the configuration
named a ``req_addr`` flop, so the entry was corrected and the whole sign-off run again.

::

   PASS  slack        63 of 63 items passed
   PASS  crossings    12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   figures: power_mw=336.08 setup_slack_ns=0.133014 hold_slack_ns=0.099207 die_area_um2=5.59731e+06
            cell_area_um2=1.02796e+06 core_area_um2=5.48345e+06
   SIGNOFF PASS pcl: 30 passed; not applicable: frozen, rebuilt, levels, record

Coverage 98.9% of lines and 98.3% of branches, mutants 96.7% (29 of 30) and 90% of the control set (survivors
10, 101 and 103, as in design review L8). Static IR drop 0.47% on each rail.

The own checks after it:

::

   scan_shift_sim: pass, 16 chains of 653-654 flops
   xcheck_sim: pass on the RTL, and on build/pcl/checks/final.v
   ok   slow_1p08V_125C pkt_clk: 10398 sinks (50 SRAM clock pins), insertion 2.372 to 2.859 ns, skew 0.487 ns
   ok   fast_1p32V_m40C pkt_clk: 10398 sinks (50 SRAM clock pins), insertion 1.030 to 1.293 ns, skew 0.263 ns
   ok   slow_1p08V_125C fab_clk: 109 sinks, insertion 0.676 to 0.710 ns, skew 0.034 ns
   ok   trunk rule: all 486 clock nets above the last buffer stage on the double-width, double-spacing rule
   em_check: 6 layers over the limit (worst 2.390, Via4); via arrays with no segment: TopVia1 169
   tm2_spacing: pass (closest 6.00 um, bound 5.0 um)
   utilization 61.7%: cells 1027956 um2 over 1667268 um2 of core outside 23 SRAMs and halos
   equiv: the netlist equals the RTL
   signoff-own: open (listed in signoff/pending): check-em

The insertion delay at the slow corner (2.86 ns) is within 0.15 ns of the 3.0 ns limit: the tree is deeper than
in run09 (2.11 ns), since the sinks of the middle stack and the bands sit farther from the tree's root at the
middle of the south edge. Global-route overflow was 8,284 tracks after the tree (every edge with free tracks
left), and detailed routing and the routed ECO ended with no marker.

Not run: the kit's density rules (the block is not filled). The kit's extra DRC rules are left out of sign-off
as at a release of over 10,000 cells; their own run on this layout is below.

Extra DRC rules
---------------

The kit's extra rules were run on this layout's GDS with a copy of the configuration that sets
``decks.extra_rules = true`` and ``patience = 6`` (``signoff run COPY --only drc -j 4``, own output folder), in
the background, from 00:45. The whole run took 51 minutes (the drc check 3,046 s) and ended in SIGNOFF FAIL on
one rule:

::

   FAIL  drc          3 of 4 items passed, 3046 s
           fail rule/Slt.c.TM2: 1 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (1496.40, 1813.50)

The decks ended as follows:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Ended
     - Markers
   * - extra1 to extra4
     - latch-up: LU.a, LU.d, LU.d1, LU.c and LU.c1
     - 00:59 to 01:17
     - none
   * - extra5
     - back end: metal widths, slits and fill rules
     - 01:13
     - 1, Slt.c.TM2
   * - extra0
     - front end: wells, active, gate and fill rules
     - 01:36
     - none

On the 7 mm2 die of run06 the latch-up decks had not ended after 180 minutes; on this one they end in a
quarter of an hour to half an hour. The one marker is the widened north VDD tap strap, 34.48 um wide over the
whole die width (0 to 2,992.8 um at y 1,796.26 to 1,830.74 um), against 30 um at most for TopMetal2 without
slits (Slt.c.TM2, "Max. TopMetal2 width without requiring a slit"). The strap was widened in run08 to spread the
north taps' current. It is open: narrowing it to 30 um, or cutting slits into it, changes the grid and needs a
new layout and sign-off, which were not run.

.. image:: run14_final_layout.png
