eco1: YELLOW_COUNT on the routed layout of release 1.2
=======================================================

The block's first change after release adds one register next to the three counters: YELLOW_COUNT at 0x4C,
read-only, the number of verdicts with ``vd_color`` 1 modulo 2^32, cleared by the packet-domain reset and read
through the same crossing as the other packet-domain registers. The change is made as a production block takes
a late change: on release 1.2's routed database (run20), not by a new build. ``rtl/``, the flow scripts and the
constraints stay as released, so ``make gds`` still rebuilds release 1.2's routed DEF byte for byte.

The patch
---------

``eco/yellow_count.patch`` is one patch for the RTL and the bench. In ``pcl_regs`` a fourth ``pcl_counter``
(``u_yellow_count``) counts ``vd_valid && vd_color == 1``, which ``pcl_top`` builds as it builds the red event,
and the read mux answers 0x4C with it; a write gets ERROR through the existing check of read-only registers.
The bench reads YELLOW_COUNT wherever it checks the counters, no longer expects ERROR at 0x4C, and has a
directed test folded into the reset_pkt run (three policers that give green, yellow and red, 400 headers in
random colour order, a packet reset in mid-count with yellow verdicts in flight and a read cut by it, the first
read after the reset and 300 more headers) and the fill run (YELLOW_COUNT brought to 65,536, through the carry
into its upper half). ``make eco-src`` applies the patch to a copy of the sources in ``build/eco1/src``.

On the frozen RTL the patched bench fails in every run; reset_pkt::

   344972.0 ns: packet reset with 232 yellow verdicts counted
   345332.5 ns: YELLOW_COUNT after the reset: first read sampled 15.8 ns after the pin rose, 2 refused, 0 served
   ERROR: 345445.0 ns ahb: YELLOW_COUNT before the sweep ends at 0x1f04c answered ERROR, expected  OKAY
   test reset_pkt seed 1: 2803 headers, 2782 verdicts, 148 table-write slots, 44669 frame-data cycles, 8 errors
   BENCH FAIL

With the patch (``make eco-bench``) all twelve runs and root9 and wrap pass; reset_pkt::

   344948.0 ns: packet reset with 232 yellow verdicts counted
   345295.0 ns: YELLOW_COUNT after the reset: first read sampled 14.8 ns after the pin rose, 1 refused, 1 served
   test reset_pkt seed 1: 2803 headers, 2783 verdicts, 148 table-write slots, 44666 frame-data cycles, 0 errors
   BENCH PASS

The first read can be sampled 18.75 ns after the reset pin rises at the latest (the bench drives the AHB at a
falling ``fab_clk`` edge); the release has then not reached the bus side, so ERROR or OKAY with 0 are both
allowed, and the bench reads on until the release has surely arrived. In sign-off's mutant draw of pcl-eco1 no
mutant falls in the new logic. Three more draws (seeds 2 to 4, run on the patched copy while the test was
written) put four mutants there: three were caught (the event stuck at 0, the colour compare to 0, its bit 0
stuck at 0), and bit 24 of the count stuck at 0 survived. Reaching it takes 2^24 yellow verdicts, about 134 ms
of simulated time, and the register cannot be preloaded, so no test within the bench's 40 s does; the other
counters' upper bits are in the same place.

The ECO stage
-------------

``make eco1-layout`` runs ``flow/functional_eco.tcl`` on release 1.2's ``final.odb`` with the patched RTL's
synthesis (``make eco-synth``: 28,958 cells and 10,489 registers against 28,874 and 10,456). Flat synthesis
renames every gate, so the stage works by register. It compares each register's input cone in the frozen and
the patched netlist, by structure and then exactly or by simulation, and finds the 33 new flops and 33 changed
registers (``u_regs.ack_rdata[31:0]`` and ``u_regs.answer_error``). It copies their cones into the database
with an ``eco1_`` prefix, 494 gates and 33 flops, reusing 22 start nets whose structure matches, and sweeps the
326 start gates and the buffers left driving nothing. The new cells are placed near the cells they share nets
with, every start cell locked, and the new flops are made scan flops.

Each new flop goes into the chain next to its nearest chain element, and the chain ends then move so that the
chains stay within one flop of each other: 653 and 654 flops before, nine of 656 and seven of 655 after, 101
links wired again, none across the lockup latch or onto a synchronizer's first stage. No pkt_clk leaf near the
new flops had room under Liberty's fanout limit of 8 (1,271 of the 1,313 leaves drive 8), so they hang on five
copies of nearby leaf drivers, each on its sibling's input net; reset and scan enable join nearby nets of the
trees that drive ``u_red_count``. The new logic is repaired on estimated wires with the start cells locked, only
the touched nets are routed again, and the routed repair on extracted wires resizes ten cells; eight start
cells moved by at most 15 um, five resized and three pushed aside by a resized neighbour. The stage takes four
minutes at 8 threads.

Where the change lies (``runs/eco1_changes.png``, ``make eco1-picture``): added cells red, removed ones blue,
moved ones yellow. The new logic sits in the channel east of the middle stack beside the register block, and
the scattered cells are scan-link and clock-branch changes.

.. image:: eco1_changes.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run20)
     - eco1
   * - Synthesized cells (sign-off's count), registers
     - 28,851, 10,456
     - 28,935, 10,489
   * - Placed cells, cell area (um2), utilization
     - 48,152, 1,020,331, 61.2%
     - 48,506, 1,025,452, 61.5%
   * - Setup, slow corner (ns)
     - +0.120
     - +0.026
   * - Hold, fast corner (ns)
     - +0.112
     - +0.112
   * - pkt_clk sinks, insertion and skew, slow (ns)
     - 10,398, 1.947 to 2.377, 0.430
     - 10,431, 1.945 to 2.392, 0.447
   * - pkt_clk insertion and skew, fast (ns)
     - 0.866 to 1.079, 0.213
     - 0.865 to 1.078, 0.213
   * - Scan chains
     - 16 of 653 to 654
     - 16 of 655 to 656
   * - Peak power over the window (mW)
     - 335.27
     - 335.76
   * - Static IR drop, worst rail
     - 0.40% (4.83 mV)
     - 0.40% (4.84 mV)
   * - EM worst ratio
     - 0.997 (Via4 at 2186.08, 45.98)
     - 0.998 (the same array)
   * - Wire length (m)
     - 7.62
     - 7.69

The ECO's figures, as sign-off's frozen check counts them against release 1.2's DEF, with the goals that were
set before the ECO ran:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - eco1
   * - cells_added
     - at most 300
     - 704 (missed)
   * - cells_removed
     - none set
     - 350
   * - cells_resized
     - none set
     - 10
   * - cells_moved
     - 0
     - 8 (missed)
   * - nets_rerouted
     - at most 600
     - 2,734 (missed)

The goals were set from the synthesis's 84 added cells before the stage had run. They missed because flat
synthesis of the patched RTL rebuilt the whole read mux of ``u_regs``, so the ECO carries the new mux in (494
gates) rather than one more input into the old one, and because the scan links, clock branches and the
router's moves of neighbouring wires touch far more nets than the new logic itself (1,251 nets lost their
wires; the router changed 1,483 more). The three misses stand in ``signoff/pending``. A smaller ECO would keep
the frozen mux and add only the 0x4C term; that was not tried.

The setup margin falls from +0.120 to +0.026 ns: the worst path now runs from ``u_regs.state[1]`` into
``u_regs.hand_wdata[19]``, whose enable drives more loads. Where the new cells draw their current, beside the
south taps, the EM ratios moved little: the Metal1 rail segments near the south tap at x 1,995 um read 0.974 and
0.958 (0.977 and 0.952 before), and the worst element, a Via4 array at the south-east tap, 0.998 (0.997).

Sign-off
--------

``make eco1-signoff NUM_THREADS=8`` (sign-off of pcl-eco1, then the own checks with the patched RTL) on the
working tree whose files were then committed unchanged as 9d1db30 and 7e983ba, 27 minutes:

::

   PASS  bench        16 of 16 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  slack        63 of 63 items passed, 334 s
   PASS  frozen       6 of 6 items passed, 384 s
           note: placement: frozen.except allows 358 changes
   PASS  rtl          6 of 6 items passed, 535 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  drc          3 of 3 items passed, 1347 s
   OPEN  goals        4 of 7 items passed, 0 s
   SIGNOFF OPEN pcl-eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, record
   scan_shift_sim: pass, 16 chains of 655-656 flops
   xcheck_sim: pass on build/eco1/layout/checks/final.v
   em_check: pass, worst ratio 0.998
   utilization 61.5%: cells 1025452 um2 over 1667268 um2 of core outside 23 SRAMs and halos
   equiv: the netlist equals the RTL
   signoff-own: 7 checks run, none failed

Coverage is 98.9% of lines and 98.4% of branches, mutants 96.7% and control 90%, with the survivors 10, 101
and 103 of release 1.2. The release bar (``--release``) was not run, since the goals are open.
``make eco1-views`` at commit fb89f7b wrote the ECO's 20 views, which pass their check; the patched bench's
peak window runs from 914,400 to 946,272 ns (128 ns later than the frozen bench's, for its added register
reads), and its SAIF gives 335.76 mW, +0.000% against pcl-eco1's sign-off. The kit's extra
DRC rules and density rules were not run on the ECO's layout.

Later checks
------------

After release, the kit's extra DRC rules ran over this layout on their own (a copy of the configuration with
``decks.extra_rules = true``, ``signoff run COPY --only drc -D build=build/eco1/layout -j 2``): 862 rules, drc
passes 3 of 3 items, in 86 minutes. A fresh clone of commit 8281f7c rebuilt this layout's DEF byte for byte in
``make signoff``, whose pcl-eco1 part ended SIGNOFF OPEN on the goals, with every own check passing. Counting
the cells of the two DEFs showed that the stage took all 1,112 decap cells of release 1.2 out with the fill
cells and put back only fill cells, which sign-off's frozen figures do not count (design review L19).
