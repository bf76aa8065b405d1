pcl-s1: the kit's extra DRC and density rules
=============================================

Sign-off leaves two of the kit's KLayout decks out of pcl-s1's run. The extra DRC rules are left out as at a
release of over 10,000 cells, and the density rules can't be met by a block before the chip's fill. We ran both
on their own, first over run s1d's layout, the one on which sign-off passed (pcl-s1: first full pass and
closure, s1d), as a trial of the two make targets, and then over run s1g, the layout of release 1.5 (section
Release layout s1g).

The layout is copied first into ``build/decks-s1`` by ``make decks-layout``, which both targets call, so that
``build/pcl-s1`` can be rebuilt while they run. The copy's GDS, DEF and synthesized netlist have the hashes that
s1d's sign-off report gives for its inputs (GDS ``3545fe17...``, DEF ``6f7f9108...``, netlist ``f0b6ada2...``).
The two targets ran side by side with 2 threads each, while another engineer's layout jobs ran on the same
machine, so the times are not those of an idle machine.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Command
     - What it runs
     - Time
   * - ``make extra-drc BLOCK=pcl-s1``
     - writes ``build/decks-s1/extra_drc_pcl-s1.toml`` from ``signoff/pcl-s1.toml`` with ``extra_rules =
       true`` and ``patience = 6``, then ``signoff run build/decks-s1/extra_drc_pcl-s1.toml --only drc -D
       build=build/decks-s1 -j 2 --out build/signoff/decks-s1-extra``
     - 4,159 s
   * - ``make density BLOCK=pcl-s1``
     - the kit's density deck in ``klayout -b`` with 2 threads, as it stands (371 s), then again with its
       minimum window limits at 100% (1,176 s), then the table of ``scripts/density_report.py``
     - 1,547 s

For BLOCK=pcl the same targets use ``build/decks-pcl`` and ``build/signoff/decks-pcl-*``. The configuration
written from ``signoff/pcl.toml`` differs only in its comments from ``build/extra_drc_eco1.toml``, the copy run
for releases 1.3 and 1.4. That copy was made from ``signoff/pcl.toml`` rather than from pcl-eco1's
configuration, and was pointed at the ECO's layout with ``-D build=build/eco1/layout``.

Extra DRC
---------

The drc check passed 3 of 3 items in 4,157 s (862 KLayout rules), and no deck wrote a marker::

   PASS  drc          3 of 3 items passed, 4157 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   Number of DRC errors for maximum rule set: 0

.. list-table::
   :header-rows: 1

   * - Deck
     - Categories
     - Markers
     - Time in KLayout
   * - main tables (back end)
     - 540
     - 0
     - 252 s
   * - front end
     - 41
     - 0
     - 175 s
   * - wells
     - 9
     - 0
     - 228 s
   * - extra rules (the kit's maximal set, flat, one thread)
     - 272 (292 rules in its log)
     - 0
     - 3,859 s

There is no marker to explain or fix. The extra deck runs on one core and sets the time, 64 minutes for
3.354 mm2 against 5,585 s for the whole drc check on release 1.4's 5.6 mm2 die.

Density
-------

The GDS has no prBoundary, so the deck takes the layout's extent, 2,316.96 x 1,447.74 um (3,354,355.67 um2), as
the area of every figure over the block. Its windows are 800 um squares on a 400 um step, plus windows along the
top and right edges, which gives 15 windows on this die. The deck writes a window's figure only when the
window fails, so the target runs it a second time with the two minimum window limits (``AFil_g2`` and
``MFil_h``) at 100%. The values are given through the deck's ``drc_json`` option, so every window then
reports its figure. The script checks that the second run keeps the kit's maximum limits and agrees with the
first on every failing window.

The block is not filled, so every minimum rule is left to the chip's fill and counts as neither pass nor fail.
Each maximum rule passed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the block
     - Block maximum
     - Block minimum, left to fill
     - Highest window
     - Window maximum
     - Lowest window
     - Window minimum, left to fill
   * - Activ
     - 32.31%
     - AFil.g1, 55%: pass
     - AFil.g, 35%: 1 marker
     - 33.25%
     - AFil.g3, 65%: pass
     - 31.79%
     - AFil.g2, 25%: 0 of 15
   * - GatPoly
     - 17.87%
     - none
     - GFil.g, 15%: 0 markers
     - none
     - none
     - none
     - none
   * - Metal1
     - 33.10%
     - M1.k, 60%: pass
     - M1.j, 35%: 1 marker
     - 34.44%
     - M1Fil.k, 75%: pass
     - 31.41%
     - M1Fil.h, 25%: 0 of 15
   * - Metal2
     - 27.46%
     - M2.k, 60%: pass
     - M2.j, 35%: 1 marker
     - 32.38%
     - M2Fil.k, 75%: pass
     - 17.28%
     - M2Fil.h, 25%: 4 of 15
   * - Metal3
     - 32.04%
     - M3.k, 60%: pass
     - M3.j, 35%: 1 marker
     - 34.84%
     - M3Fil.k, 75%: pass
     - 23.64%
     - M3Fil.h, 25%: 1 of 15
   * - Metal4
     - 33.99%
     - M4.k, 60%: pass
     - M4.j, 35%: 1 marker
     - 41.14%
     - M4Fil.k, 75%: pass
     - 20.65%
     - M4Fil.h, 25%: 1 of 15
   * - Metal5
     - 20.74%
     - M5.k, 60%: pass
     - M5.j, 35%: 1 marker
     - 26.23%
     - M5Fil.k, 75%: pass
     - 16.85%
     - M5Fil.h, 25%: 13 of 15
   * - TopMetal1
     - 65.93%
     - TM1.d, 70%: pass
     - TM1.c, 25%: 0 markers
     - none
     - none
     - none
     - none
   * - TopMetal2
     - 37.35%
     - TM2.d, 70%: pass
     - TM2.c, 25%: 0 markers
     - none
     - none
     - none
     - none
   * - LBE
     - 0.00%
     - LBE.i, 20%: pass
     - none
     - none
     - none
     - none
     - none

The lowest window of Metal2, Metal3, Metal4 and Metal5 is the same one, (800, 647.74) to (1600, 1447.74) at the
top middle of the die. The highest window of any routing layer is Metal4 at 41.14%, 33.86 points under its
maximum of 75%::

   (1200.000,0.000) - (2000.000,800.000)        32.09%     34.29%     32.38%     34.76%     41.14%     26.23%
   (800.000,647.740) - (1600.000,1447.740)      32.71%     31.41%     17.28%     23.64%     20.65%     16.85%
   density: 37 rules; maximum 15 of 15 passed; minimum 15 left to the chip's fill (10 with markers); slit 7, 0 failed

TopMetal1 comes closest to a maximum. The 13.5 um strap pairs on their 40 um pitch take 67.5% of the layer
where they run, and over the whole block the deck reads 65.93% (2,211,472.66 um2). That is 4.07 points under
TM1.d's 70%, or about 136,600 um2 of TopMetal1. TM1.d is a rule over the whole chip. The deck has no window
rule for TopMetal1 or TopMetal2, so no window figure exists for them. The gaps between the straps are 6.5 um,
under the 11 um that a 5 um TopMetal1 filler needs with 3 um to TopMetal1 on each side (TM1Fil.a, TM1Fil.c),
so the chip's fill can add TopMetal1 only where no strap runs. No TopMetal1 fill is needed over the block,
which is far above TM1.c's 25%. Wider straps would use up the margin: s1b's grid trial with 14 um straps put
the layer at 70% where they run.

The seven slit rules (Slt.i, 6% of slits in any plate over 35 um) wrote no marker, but they judge nothing
here. The rule measures only plates that hold a slit, and the layout has no slit on any layer ("metal1_slit has
0 polygons" and so on). The table lists them as not judged. Wide plates without slits are caught by the
extra deck's Slt.c rules, which wrote no marker above.

Release layout s1g
------------------

Both targets ran again on run s1g, the layout of release 1.5, after ``make
signoff-block BLOCK=pcl-s1`` in the work tree had rebuilt it (GDS
``27d6802a...``, DEF ``b1a2cc88...``, netlist ``f0b6ada2...``; the release
clone's DEF is the same, its GDS differs in bytes). They ran side by side with
the release clone's ``make signoff`` on 8 threads.

The extra DRC passed, with no marker in any of the four decks::

   PASS  drc          3 of 3 items passed, 4106 s
   Number of DRC errors for maximum rule set: 0
   extra-drc: 4110 s, exit 0

s1g has s1d's grid and outline, so its density figures differ from s1d's only
by the cells and wires. Every maximum rule passed, and the minimum rules are
left to the chip's fill as before::

   TM1.d      TopMetal1  max    block                    70.00%  0        65.93%        pass
   M5Fil.h    Metal5     min    800 um window, step 400  25.00%  13       17.03% worst  left to the chip's fill
   Highest                                      33.20%     34.34%     32.32%     34.74%     41.34%     26.45%
   Lowest                                       31.75%     31.44%     16.98%     23.74%     21.22%     17.03%
   density: 37 rules; maximum 15 of 15 passed; minimum 15 left to the chip's fill (10 with markers); slit 7, 0 failed

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the block, s1g (s1d)
     - Highest window, s1g (s1d)
     - Lowest window, s1g (s1d)
     - Windows under 25%, s1g
   * - Activ
     - 32.35% (32.31%)
     - 33.20% (33.25%)
     - 31.75% (31.79%)
     - 0 of 15
   * - Metal1
     - 32.97% (33.10%)
     - 34.34% (34.44%)
     - 31.44% (31.41%)
     - 0 of 15
   * - Metal2
     - 27.33% (27.46%)
     - 32.32% (32.38%)
     - 16.98% (17.28%)
     - 4 of 15
   * - Metal3
     - 32.06% (32.04%)
     - 34.74% (34.84%)
     - 23.74% (23.64%)
     - 1 of 15
   * - Metal4
     - 34.32% (33.99%)
     - 41.34% (41.14%)
     - 21.22% (20.65%)
     - 1 of 15
   * - Metal5
     - 21.06% (20.74%)
     - 26.45% (26.23%)
     - 17.03% (16.85%)
     - 13 of 15
   * - TopMetal1
     - 65.93% (65.93%)
     - no window rule
     - no window rule
     - none
   * - TopMetal2
     - 37.35% (37.35%)
     - no window rule
     - no window rule
     - none

The whole density target took 25 minutes, the second run 1,127 s.

Report script
-------------

``scripts/density_report.py`` reads the deck's lyrdb and its log. The log gives the rules that ran, the figures
over the block, the slit counts and the rule values' files. The script knows each rule of the deck by name.
It exits 2 on a missing or unreadable database or log, on an unfinished run, on a rule it can't classify, and
when the two runs disagree. It exits 1 on a marker of a maximum or slit rule. It was seen to fail on these
inputs:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Line (exit status)
   * - the first density run, which wrote no lyrdb (a relative report path, see below), kept in
       ``build/decks-s1/first``
     - ``density_report: error: cannot read the result database: [Errno 2] No such file or directory:
       'build/decks-s1/first/density.lyrdb'`` (2)
   * - the lyrdb cut at 6,000 bytes
     - ``density_report: error: cannot read the result database: no element found: line 184, column 0`` (2)
   * - the lyrdb with M5Fil.h renamed DEN.BND.1 (a sanity rule of the deck, off by default)
     - ``density_report: error: rules that this table cannot classify: DEN.BND.1`` (2)
   * - the log cut at 4,000 bytes
     - ``density_report: error: build/decks-s1/bad/cut.log:45: unread line: 2026-1`` (2)
   * - the first run given as the window run
     - ``density_report: error: build/signoff/decks-s1-density/density.log: AFil_g2 is 0.25, so the run does
       not list every window`` (2)
   * - the deck run on a 100 x 100 um TopMetal1 plate (``build/decks-s1/bad/plate``)
     - ``density: failed: TM1.d`` (1), with the marker ``(0.000,0.000) - (100.000,100.000)  100.000%``

The first run of the deck was started with relative paths. The deck then sought the report under the layout's
folder, could not write it, and still exited 0 (``ERROR: RuntimeError: Unable to open file:
/var/cache/pcl-build/decks-s1//build/signoff/decks-s1-density/density.lyrdb``). The target now gives the deck
absolute paths and fails on any ``ERROR`` line of its output.

The plate run also showed that the deck writes no window marker for a layer with no shapes at all (Metal2 to
Metal5 at 0% gave no M2Fil.h to M5Fil.h marker). On s1d every layer has shapes in all 15 windows, since the
second run listed every window for each of them.

Not run
-------

- ``make extra-drc BLOCK=pcl`` and ``make density BLOCK=pcl`` were not run. pcl-eco1's configuration names its synthesized netlist and start layout
  outside ``$build``, so the targets do not serve it as they stand.
- The minimum density rules, which are left to the chip's fill.
- A window figure for TopMetal1 and TopMetal2, for which the deck has no window rule.
- Sign-off's density check (``decks.density``), which is meant for a filled layout. The density target
  runs the kit's deck outside sign-off and judges only the maximum rules.
- The deck's boundary sanity markers (``density_sanity``), since the GDS has no prBoundary or seal ring
  boundary to compare.
- The insides of the two SRAMs in the extra DRC, which sign-off treats as black boxes. Their shapes count in
  the density figures.
