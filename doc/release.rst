Cressida-PCL releases
=====================

Each release hands the routed ``pcl_top`` block to the gateway's top level
with its views. The table gives the history; the sections below give each
release from 1.2 on, with its views and what was run on it. Releases 1.0 to
1.4 are of pcl and pcl-eco1, release 1.5 of the one-slice derivative pcl-s1,
and release 1.6 of all three levels.

.. list-table::
   :header-rows: 1
   :widths: 10 20 15 55

   * - Release
     - Layout
     - Commit
     - State
   * - 1.0
     - run14
     - f817cf5
     - SIGNOFF PASS on a fresh clone, with supply EM open at 2.39 times the
       limit in the own check
   * - 1.1
     - run19
     - 5faa48b
     - SIGNOFF PASS, every own check passing (runs/run15_grid.rst)
   * - 1.2
     - run20
     - a8ea177
     - SIGNOFF PASS with ``--release``, the flow's timing correlated with
       sign-off's (runs/run20_correlation.rst)
   * - 1.3
     - eco1, the YELLOW_COUNT ECO on run20
     - 576d150
     - pcl-eco1 SIGNOFF OPEN on three ECO goals; lost release 1.2's decap
       cells
   * - 1.4
     - eco3u, the ECO's third attempt on run20
     - 972534f
     - pcl-eco1 SIGNOFF OPEN on two ECO goals (cells_added, nets_rerouted)
   * - 1.5
     - s1g, the one-slice derivative pcl-s1
     - cf6b873
     - pcl-s1 SIGNOFF PASS with ``--release`` on a fresh clone, with its
       locked outline goal, every own check passing
   * - 1.6
     - run26 (pcl), e22d (pcl-eco1, laid out in full), s1h (pcl-s1)
     - be4f827
     - the AHB slave's repair and ``fab_rst_n`` at 6.25 ns at every level;
       SIGNOFF PASS on each level in the work tree, every own check passing

Release 1.6
-----------

Release 1.6 carries the AHB slave's repair to every level. A STATUS read
right behind a STATUS write now returns the value after the write, the
slave's view of the packet-domain reset is no longer cleared by a fabric
reset, so STATUS[1] and the prompt ERROR hold from the first cycle after
the release, and ``fab_rst_n`` is closed against the AHB-Lite budget of
6.25 ns like the other bus inputs (integration notes, Port budgets). The
netlist changed, so each level has a new layout (runs/ahb_repair_layouts.rst).
pcl-eco1 is no longer a functional ECO: it is laid out in full from the
patched sources with pcl's floorplan, so it has no start layout and no ECO
goals. Register maps are as before: YELLOW_COUNT on pcl-eco1 only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Layouts
     - pcl run26 (routed DEF sha256 5c604fe2), pcl-eco1 e22d (e08bf6a7),
       pcl-s1 s1h (b9b33c81), all built in the work tree at 8 threads
   * - Commit
     - be4f827 (layouts, sign-off and views); the later commits change documents only
   * - Sign-off
     - ``make signoff-block`` in the work tree, 8 threads, one level at a
       time: SIGNOFF PASS pcl (30 passed; frozen, rebuilt, levels and record
       not applicable), setup +0.116 ns, hold +0.109 ns, 337.9 mW, IR drop
       0.44% and 0.38%; SIGNOFF PASS pcl-eco1 (30 passed), +0.078 ns,
       +0.080 ns, 336.1 mW, 0.40% and 0.33%; SIGNOFF PASS pcl-s1 (30 passed),
       +0.116 ns, +0.082 ns, 203.3 mW, 0.27% and 0.22%; in the func, mbist
       and shift modes at the slow, typical and fast corners. Then ``make
       signoff NUM_THREADS=8`` on a fresh clone of bd7d2bd beside the lock
       folder, 76 minutes: the three routed DEFs byte for byte, SIGNOFF PASS
       on each level, every own check passing, and the figures that
       ``--record`` wrote left runs/signoff.csv unchanged
   * - Own checks
     - scan shift (16 chains of 653 to 654 flops on pcl, 655 to 656 on
       pcl-eco1, 432 to 433 on pcl-s1), X-propagation, clock tree (pcl skew
       0.440 ns slow and 0.227 ns fast, pcl-eco1 0.457 and 0.258, pcl-s1
       0.523 and 0.304; the trunk rule on every trunk net), supply EM (0.986,
       0.986 and 0.906 at worst), TopMetal2 spacing, utilization (61.6%,
       61.4%, 61.5%) and equivalence to the RTL: 7 of 7 on each level
   * - Views
     - ``make views`` with ``RUN_NAME`` run26, e22d and s1h
       (``BLOCK=pcl-eco1`` and ``BLOCK=pcl-s1`` for the others), 4 threads:
       all 20 files pass their checks on each level, stamped with the run and
       commit be4f827
   * - Density rules
     - ``make density`` over run26's GDS in the work tree, 51 minutes: every
       maximum rule passes (TopMetal1 at 63.41% of the block against 70%,
       the highest routing window Metal4 at 39.83% against 75%); the minimum rules are
       left to the chip's fill, since the block is not filled: Activ,
       Metal1 to Metal3 and Metal5 are under the block minimum of 35%, and
       28 Metal5 windows are under 25%
   * - Extra DRC rules
     - ``make extra-drc`` over run26's GDS in the work tree, 5,384 s: drc
       passes 3 of 3 items with the kit's extra rules on; the SRAMs are
       black boxes
   * - Changed from 1.2, 1.4 and 1.5
     - the AHB slave's two mends and the ``fab_rst_n`` budget; the routed
       ECO repairs to 0.15 ns; pcl's tap vias turn down over a wider reach
       (single cuts out to 150 um north and 200 um south) with 31-cut stacks
       next to the north taps, and the macro hookups that the EM check put
       near its limit get more Via4 cuts before the routing (three on pcl,
       one on pcl-eco1); pcl-eco1 holds the packet side's fabric-reset
       synchronizer beside the ``fab_rst_n`` pin
   * - Not met or not run
     - pcl-eco1's setup aim of +0.100 ns (+0.078 ns); the aim of 0.9 for
       supply EM on every level; ``signoff run --release`` was not run on
       release 1.6, nor the kit's density and extra DRC rules on e22d and
       s1h, nor the mutant draws with seeds 2 and 3

Release 1.5
-----------

Release 1.5 is the first of the one-slice derivative pcl-s1 (Cressida-PCL
design plan, section One-slice derivative): the same RTL with one search
slice, 2,048 rules and 13 SRAMs on a die of 2,316.96 x 1,447.74 um
(3.354 mm2, within the locked outline goal of 3.36 mm2). Its layout is run
s1g (runs, pcl-s1: margin on the policer path), built from commit cf6b873.
Its views are pcl's set, written by ``make views BLOCK=pcl-s1``, and the
integration notes and the supply EM report have a section on it. Releases
1.2 and 1.4 stay as they are and rebuild byte for byte from the same commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Layout
     - s1g; routed DEF sha256 b1a2cc88, the same in the work tree and in the
       release clone
   * - Commit
     - cf6b873 (layout and sign-off); the views were written in the same
       clone pulled to eb93110, whose only change is the activity view's
       layout check (a placement group's members in any order), so no layout
       stage ran again
   * - Sign-off
     - ``make signoff NUM_THREADS=8`` on a fresh clone of commit cf6b873
       beside the lock folder, 80 minutes: SIGNOFF PASS pcl (30 passed;
       frozen, rebuilt, levels and record not applicable), SIGNOFF OPEN
       pcl-eco1 (30 passed; open: the ECO's goals cells_added and
       nets_rerouted alone), SIGNOFF PASS pcl-s1 (30 passed, the outline goal
       among them: 3.354 mm2 against at most 3.36 mm2); every own check
       passing on each, 7 of 7; the routed DEFs of release 1.2 (55451a61),
       release 1.4 (5541ed3e) and s1g (b1a2cc88) byte for byte; the figures
       that ``--record`` wrote left runs/signoff.csv unchanged
   * - Release bar
     - ``signoff run signoff/pcl-s1.toml --release -j 8`` in that clone,
       14 minutes: SIGNOFF PASS pcl-s1, 31 checks passed (lock 2 of 2, record
       20 of 20 figures of runs/signoff.csv within their bounds, goals 4 of
       4), frozen, rebuilt and levels not applicable; setup +0.163 ns, hold
       +0.093 ns, 202.9 mW, in the func, mbist and shift modes at the slow,
       typical and fast corners
   * - Own checks
     - scan shift (16 chains of 432 to 433 flops, the sixteenth ending on
       ``u_ahb.req_write``), X-propagation, clock tree (skew 0.455 ns slow,
       0.216 ns fast, trunk rule on all 189 trunk nets), supply EM (0.916 at
       worst, a ten-cut row stack at (746.08, 718.20)), TopMetal2 spacing,
       utilization (61.8%) and equivalence to the RTL: 7 run, none failed
   * - Views
     - ``make views BLOCK=pcl-s1 RUN_NAME=s1g NUM_THREADS=4`` in the clone,
       4 minutes: all 20 files passed their check, stamped with run s1g and
       commit eb93110; the activity is the one-slice workload's peak window
       (959,336 to 991,208 ns), 202.91 mW, +0.000% against sign-off's figure;
       the EM view reads 0.916 at worst; ``pcl_top.v`` holds 13 SRAMs
   * - Extra DRC rules
     - ``make extra-drc BLOCK=pcl-s1`` over s1g's GDS in the work tree (the same DEF as the clone's;
       the GDS differs in bytes), 4,110 s: drc passes 3 of 3 items, no marker in the back-end, front-end,
       wells or extra decks, and the kit's maximal rule set reports no error; the SRAMs are black boxes
   * - Density rules
     - ``make density BLOCK=pcl-s1`` over s1g's GDS in the work tree, 25
       minutes: every maximum rule passes, TopMetal1 at 65.93% of the block
       against 70% (the deck has no window rule for TopMetal1 or TopMetal2),
       the highest window of a routing layer Metal4 at 41.34% against 75%,
       Activ at 33.20% against 65%; the minimum rules are left to the chip's
       fill, since the block is not filled: Activ and Metal1 to Metal5 are
       under the block minimum of 35%, and Metal2 to Metal5 have 4, 1, 1 and
       13 of 15 windows under 25% (runs, pcl-s1: the kit's extra DRC and
       density rules)
   * - Changed from s1d
     - the profile register held in the row channel above the profile
       table; the routed ECO repairs to 0.15 ns and calls its setup repair
       a second time when the first stops short; the sixteenth scan chain
       ends on a named register; setup +0.163 ns against +0.043 ns, hold
       +0.093 ns against +0.105 ns, 202.9 mW against 202.0 mW, supply EM
       0.916 against 0.885, routed utilization 61.8% against 61.5%
   * - Not met or not run
     - the aim of 0.9 for the EM ratio (0.916); the minimum-density rules,
       left to the chip's fill; the test top on which pcl's timing model
       lines were tried was not run with pcl-s1's models

Release 1.4
-----------

Release 1.4 is the layout of run eco3u, the third attempt at the functional ECO of YELLOW_COUNT at 0x4C (the
Cressida-PCL interface specification, section Registers), made on the routed layout of release 1.2 by ``make
eco1-layout`` and judged as pcl-eco1 (runs/eco3_yellow_count.rst). It keeps every start cell of release 1.2
where and as it was and adds the new logic beside the frozen read mux, where release 1.3 had rebuilt it. It is
built from commit 972534f. Its views are those of release 1.2 in kind, written from the ECO's layout by ``make
eco1-views``, with the activity of the patched bench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Layout
     - eco3u, on run20 (release 1.2)
   * - Commit
     - 972534f (ECO stage, sign-off configuration and views)
   * - Sign-off
     - ``make signoff NUM_THREADS=8`` on a fresh clone of commit 972534f, 54 minutes: SIGNOFF PASS pcl (29
       checks passed; lock, frozen, rebuilt, levels and record not applicable) and SIGNOFF OPEN pcl-eco1 (29
       passed; open: the ECO's goals cells_added, 334 against 300, and nets_rerouted, 1,503 against 600, which
       three attempts missed and which stand in signoff/pending; lock, rebuilt, levels and record not
       applicable, lock since the clone has no lock folder beside it). It rebuilt release 1.2's DEF and
       eco3u's DEF byte for byte. In a work tree beside the lock folder the lock check passes too (30 passed).
   * - Release bar
     - ``signoff run signoff/pcl-eco1.toml --release`` in that clone, 20 minutes: SIGNOFF FAIL, since the
       release bar allows nothing open and the two goals are; 30 checks passed, record 20 of 20 figures of
       runs/signoff.csv within their bounds; lock, rebuilt and levels not applicable. The goals stay open
       after three attempts, as the ECO's scope allows, and the release goes on with them listed.
   * - Own checks
     - scan shift (16 chains of 655 to 656 flops), X-propagation, clock tree (skew 0.522 ns slow, 0.281 ns
       fast), supply EM (0.997 at worst, a Metal1 rail segment; the repaired Via4 array 0.937), TopMetal2
       spacing, utilization (61.5%) and equivalence to the patched RTL: 7 run, none failed, on pcl and on
       pcl-eco1
   * - Views
     - ``make eco1-views ECO1_RUN_NAME=eco3u NUM_THREADS=8`` in that clone, 4 minutes: all 20 files passed
       their check, stamped with run eco3u and commit 972534f; the activity is the patched workload's peak
       window (914,400 to 946,272 ns), 336.11 mW, +0.000% against sign-off's figure of pcl-eco1; the EM view
       reads 0.997 at worst
   * - Extra DRC rules
     - run on their own in the work tree over eco3u's GDS (a copy of pcl's configuration, not pcl-eco1's as
       this row said before, with ``decks.extra_rules = true``, pointed at the ECO's layout: ``signoff run COPY
       --only drc -D build=build/eco1/layout -j 2``): drc passes
       3 of 3 items, and the kit's maximal rule set reports no error, in 5,585 s; the SRAMs are black boxes.
       That GDS was written from the same DEF as the clone's, byte for byte, and differs from it in bytes.
   * - Changed from 1.3
     - no start cell of release 1.2 removed, resized or moved (1.3: 350, 10 and 8); 334 cells added against
       704; 1,503 nets with changed wires against 2,734; all 1,112 decap cells kept (1.3 had none); 132 Via4
       cuts added at the macro hookup at (2186.08, 45.98); setup +0.029 ns against +0.026 ns, hold +0.061 ns
       against +0.112 ns, clock skew 0.522 ns against 0.447 ns, 336.11 mW against 335.76 mW
   * - Not met or not run
     - the ECO's goals cells_added and nets_rerouted; the setup aim of +0.100 ns; the aim of 0.9 for the EM
       ratio; the kit's density rules (the block is not filled)

Software that reads YELLOW_COUNT sees the same register on releases 1.3 and 1.4 (doc/integration.rst,
Registers).

Release 1.3
-----------

Release 1.3 is the layout of the functional ECO eco1, which adds YELLOW_COUNT at
0x4C (the Cressida-PCL interface specification, section Registers), made on the
routed layout of release 1.2 by ``make eco1-layout`` and judged as pcl-eco1.
It is built from commit 576d150, the last commit with attempt 1's ECO stage: at
the head, ``make eco1-layout`` builds the third attempt's layout, release 1.4. Its
views are those of release 1.2 in kind, written from the ECO's layout by ``make
eco1-views``; the activity view comes from the patched bench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Layout
     - eco1, on run20 (release 1.2)
   * - Commit
     - fb89f7b (ECO stage, sign-off configuration and views)
   * - Sign-off
     - ``make eco1-signoff``: SIGNOFF OPEN pcl-eco1, 30 checks passed; open:
       the ECO's goals (cells_added 704 against 300, cells_moved 8 against 0,
       nets_rerouted 2,734 against 600), listed in signoff/pending; the
       release bar was not run, since items are open
   * - Own checks
     - scan shift (16 chains of 655 to 656 flops), X-propagation, clock tree
       (skew 0.447 ns slow), supply EM (0.998), TopMetal2 spacing,
       utilization (61.5%) and equivalence to the patched RTL: 7 run, none
       failed
   * - Views
     - ``make eco1-views`` at commit fb89f7b: all 20 files passed their
       check, stamped with run eco1; the activity is the patched workload's
       peak window (914,400 to 946,272 ns), 335.76 mW, +0.000% against
       sign-off's figure of pcl-eco1
   * - Changed from 1.2
     - the register YELLOW_COUNT; setup +0.026 ns against +0.120 ns, hold
       +0.112 ns, 335.76 mW against 335.27 mW
   * - Not run
     - a fresh-clone rebuild and sign-off of the ECO; the kit's extra DRC and
       density rules

Release 1.2
-----------

Release 1.2 hands the routed Cressida-PCL block, ``pcl_top``, to the
gateway's top level. It is made from run20, the layout rebuilt with a flow
whose timing agrees with sign-off's, on which ``signoff run
signoff/pcl.toml`` ended in SIGNOFF PASS and every own check passed. It adds
the IR and EM reports and the activity they used to the hand-off, and
replaces release 1.1 (run19, commit 5faa48b).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Run
     - run20
   * - Commit
     - a8ea177 (layout, sign-off and views)
   * - Die
     - 2992.8 x 1870.26 um
   * - Sign-off
     - ``signoff run signoff/pcl.toml --release`` on a fresh clone of commit
       a8ea177 after ``make gds`` in an empty build folder with 8 threads:
       SIGNOFF PASS, 30 checks passed and 4 not applicable (lock, since the
       clone has no lock folder beside it, frozen, rebuilt, levels), record
       20 of 20 figures within their bounds of runs/signoff.csv, in the func,
       mbist and shift modes at the slow, typical and fast corners; the same
       routed DEF as run20, byte for byte
   * - Own checks
     - ``make signoff-own`` there: scan shift, X-propagation, clock tree,
       supply EM (0.997 at worst), TopMetal2 spacing, utilization (61.2%) and
       equivalence, 7 checks run and none failed
   * - Views
     - ``make views RUN_NAME=run20`` there: all 20 files passed their check,
       each stamped with run run20 and commit a8ea177; the new ones are
       ``pcl_top_ir.txt`` (1,825 bytes), ``pcl_top_ir.png`` (56,049),
       ``pcl_top_em.txt`` (4,062), ``pcl_top_peak.saif.gz`` (989,442) and
       ``pcl_top_peak_power.txt`` (1,317; 335.27 mW, +0.000% against
       sign-off's window figure); 34 minutes for the whole release run
   * - Changed from 1.1
     - the flow extracts the routed wires in the open tool as sign-off does
       (the layout tool's extraction had taken a tenth of the LEF's cut
       resistance) and reads the port budgets on the extracted wires, so the
       routed ECO repaired the paths that sign-off sees: setup +0.120 ns
       against +0.013 ns, hold +0.112 ns against +0.075 ns, 2,440 um2 more
       cells (61.2% utilization); the IR, EM and activity views are new;
       the bench has the directed runs root9 and wrap
   * - Not met or not run
     - the aim of 0.9 for the EM ratio (0.997 at worst, doc/supply_em.rst);
       the kit's density rules (the block is not filled); the kit's extra DRC
       rules are left out of sign-off as at a release of over 10,000 cells,
       and were last run on their own over run19, whose grid run20 shares

The views are written by ``make views RUN_NAME=<run>`` into
``build/pcl/views/``, after ``make signoff`` of the same layout, whose supply
analysis and power the IR, EM and activity views come from, and
``scripts/check_views.py`` checks them there before the command ends. Each view names the run and the commit it was written from in
its first line (the GDS in its library name, the drop map in a PNG text chunk),
and ``pcl_top.sha256`` holds the hash of every view.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``pcl_top.gds``
     - layout with the cells and SRAMs merged in
   * - ``pcl_top.lef``
     - abstract with the pins and their antenna areas, the supply pins, and
       Metal1 to TopMetal2 closed over the whole block
   * - ``pcl_top.def``
     - routed layout
   * - ``pcl_top.v``
     - netlist with the scan chains and clock trees, without fill, decap and
       tap cells
   * - ``pcl_top_slow.lib``, ``pcl_top_typ.lib``, ``pcl_top_fast.lib``
     - timing models of the func mode at 1.08 V and 125 C, 1.20 V and 25 C,
       1.32 V and -40 C, with the path exceptions applied
   * - ``pcl_top_slow.spef``, ``pcl_top_typ.spef``, ``pcl_top_fast.spef``
     - parasitics of each corner, from the kit's extraction rules at nominal
       capacitance for typ, 1.12 times it for slow and 0.88 times for fast
   * - ``pcl_top_func.sdc``, ``pcl_top_mbist.sdc``, ``pcl_top_shift.sdc``
     - constraints of each mode, written flat
   * - ``pcl_top_scan.txt``
     - scan chain order, traced on the final layout
   * - ``pcl_top_ir.txt``, ``pcl_top_ir.png``
     - static IR drop of each rail at the sustained peak, from the supply
       analysis of the whole sign-off of the same layout: the worst drop and
       its place, the current of each tap, and a map of the drop
   * - ``pcl_top_em.txt``
     - report of the supply EM check on the same currents: the worst element
       of each layer, the ten worst elements, and the notes on cell pin
       fingers and SRAM hookups
   * - ``pcl_top_peak.saif.gz``
     - switching activity of the workload's peak window (914,272 to
       946,144 ns, its FIGURE lines at the top) on the final netlist, from the
       project's own run of the bench's workload test, one scope a cell; the
       stamp is the first line inside the compressed file
   * - ``pcl_top_peak_power.txt``
     - that activity's power at the typical corner in the open tool, with
       every cell pin annotated, against sign-off's window figure (within 1%)
   * - ``pcl_top.sha256``
     - hashes of the views above

The activity is regenerated from a checkout by ``make gds``, ``make signoff``
and ``make views`` (its rules are in ``flow/activity.mk``); the simulation of
the window takes about two minutes.

The integration notes give the pins, budgets, clocks, resets, supply taps,
test procedures and the constraints that the top must add for the timing
models, and their last section lists what is open or was not run.

Weak spots
----------

These hold for the releases above and for pcl-s1 unless a line names one of
them. Each is also in the runs record named.

- The EM margin is 0.3% on releases 1.2 and 1.4 (0.997 of the limit), 0.2%
  on release 1.3's layout and 1.4% on release 1.6's pcl (0.986). run20 and
  run22 share a grid and read 0.997 and 1.072, so a new placement needs the
  check again. The supply via repair of release 1.6 takes its macro hookups
  from the EM reports of earlier runs (run23, e22b), which hold while the
  floorplan and the grid stay. The EM check judges the SRAMs' hookup arrays
  at the grid analysis' current, which joins a macro's pin shapes with no
  resistance (an upper bound), and bounds a cell pin finger's current by its
  cell's own (design review L14).
- Release 1.4's Via4 cuts at the hookup at (2186.08, 45.98) change release
  1.2's supply grid, which the ECO's scope did not list among what it may
  touch (runs/eco3_yellow_count.rst).
- Setup is +0.026 ns on release 1.3 and +0.029 ns on release 1.4, under the
  ECO's aim of +0.100 ns, with clock skew 0.522 ns against release 1.2's
  0.430 ns.
- Release 1.3's layout lost all 1,112 decap cells of release 1.2 in the ECO
  stage, which no check counts (design review L19).
- The counter bits at 24 and above are reached by no bench run within its
  time (2^27 headers take 1.07 s of simulated time), and sign-off's mutant
  check cannot build a bench that deposits into the design; the carries run
  of ``tb/pcl_tb_counters.sv`` does, in ``tb/run.sh`` and CI only. The mutant
  draws with seeds 2 and 3 score 93.3% and 86.7% on pcl and 96.7% and 90.0%
  on pcl-s1 after the bench's extension (runs/mutant_draws.rst); pcl's seed
  3 stands one survivor above the bar. Of the survivors judged equivalent,
  the equivalence checker proves only the AHB address-phase mutant equal
  (under AHB-Lite); the proofs of the other nine fail at the module or stay
  undecided at the top, so their equivalence rests on reading. The
  count-bit-27 survivor is caught by the counters' own bench, which
  sign-off's draws do not run.
- The lane channels carry one key each with little room to spare (plan, Lane
  channels), and the per-lane last-key register of design review L1 is not
  built.
- The flow reads two output ports' budgets up to 143 ps worse than sign-off
  (it times both corners in one session, runs/run20_correlation.rst).
- The directed runs wrap and carries run in CI and ``tb/run.sh`` but not in
  sign-off's gate-level simulation, coverage or mutants; root9 runs there
  inside l4.
- The constraints set no clock slew limit, so the own clock check holds the
  tree only to Liberty's max_transition.
- The kit's density rules were run on release 1.5 and on release 1.6's pcl
  (run26) only (the block is not filled). The kit's extra DRC rules were run
  on their own over run19, release 1.3's, 1.4's and 1.5's layouts and run26,
  and not on run20, e22d or s1h.
- The fabric reset's path into the packet side's synchronizer has about
  0.6 ns inside the block under its crossing bound of 8.0 ns, after the
  AHB-Lite budget of 6.25 ns and the fabric tree's latency. It has +0.40 ns
  on run26 and +0.30 ns on s1h as placed, and pcl-eco1 holds the
  synchronizer beside the pin (+0.49 ns on e22d; +0.008 ns placed freely).
- From release 1.6 pcl-eco1 is a full layout of the patched sources, so it
  shares no mask with pcl. Release 1.4's functional ECO runs only at commit
  bbaad66.
- pcl-s1: the state tables stand 910 um apart, so its policer loop spans the
  die's width between them, and the worst setup path sits in the peak
  bucket's refill (+0.163 ns on release 1.5, 63 ps over the margin; +0.116 ns
  on release 1.6). Its
  TopMetal1 straps fill 67.5% of the layer where they run and 65.93% of the
  block, against 65% in pcl and the kit's 70%, and the 6.5 um gaps between
  them take no TopMetal1 fill. Its clock skew reads within 0.15 ns of the
  limit in the own check (0.523 ns on s1h). Supply EM reads 0.916 on
  release 1.5 and 0.906 on release 1.6, over the aim of 0.9, at row stacks
  that the flow sized after the clock tree from each cell kind's power. The placement guide of the profile register keeps 8,500 um2 of the
  row channel free of other cells. pcl-s1's views share pcl's module and
  file names, so a chip holds one of the two.
