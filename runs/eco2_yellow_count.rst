eco2: YELLOW_COUNT beside the frozen read mux (second attempt, not adopted)
===========================================================================

The first attempt (runs/eco1_yellow_count.rst, release 1.3) rebuilt the read mux of ``u_regs`` from a flat
resynthesis and missed its own goals. The second attempt keeps every start cell and adds only the new logic:
the counter, its event, the decode of 0x4C and the gating of the answer registers' inputs. It reached a
layout in which no start cell is removed, resized or moved, and which matches the patched netlist, but none
of its runs met setup, and two of the goals (cells added, nets rerouted) were missed on every run. It is
therefore not the head's ECO method. Its code is on the branch ``eco-attempt2`` (commit 3444bac), and the head
keeps attempt 1's stage, so release 1.3 is unchanged and no release 1.4 was made.

The new logic
-------------

``eco/pcl_eco1_yellow.sv`` (on the branch) holds the counter (a ``pcl_counter``), its event
(``vd_valid && vd_color == 1``) and the override. The frozen decode answers a read of an undefined offset with
zero data and an access error, so at the answer registers the change is one gate a bit::

   rdata_next = rdata_frozen | ({32{yellow_read}} & yellow_count)
   error_next = error_frozen && !yellow_read
   yellow_read = decode && !register_read_n && offset == 5'h13

``make eco-module`` synthesizes it alone with the project's synthesis: 152 cells, 33 of them registers, 32 of
them the ``a21o`` override gates. The ECO stage taps the frozen layout by query, as the run's tap report
shows::

   vd_valid             pin      net1209
   vd_color[0]          pin      net1186
   offset[0]            pin      u_regs.hand_addr\[2\]
   decode               function net11776       (6 loads, of 9 nets with the function state == DECODE)
   register_read_n      function _12324_        (6 loads, of 3 nets with the function)
   rdata_frozen[31]     load     _12645_
   error_frozen         load     _18889_

A tap by function takes a net whose truth table over the named frozen registers equals the wanted one,
computed exhaustively (2,048 patterns for ``register_read_n``). The registers take the patched netlist's
names and the gates the ``eco1_`` prefix. The stage's netlist check then simulates all 38,406 endpoints of the
patched netlist against the layout and proves the 66 ECO endpoints (the 33 changed answer registers and the
33 new registers) equal; it found no mismatch on any run.

Scan and clock are done as in attempt 1: 100 links wired again, chains of 655 to 656 flops, the new flops on
four copies of pkt_clk leaf drivers. No start cell was swept, since a relinked pin takes over the buffered net
of the link it replaces where one exists (17 such links). A trial that shared the new flops out over all 16
chains instead, so that no chain end moved, cut the relinks to 49, but the chains far from the new logic then
ran detours of up to 4.5 mm through functional nets, and setup fell to -2.4 ns; it was dropped.

Runs
----

Each run is ``make eco1-layout ECO1_LAYOUT=build/eco2/layout NUM_THREADS=8`` on the branch's state of the time.
Setup is the flow's own slow-corner figure on extracted wires, which agrees with sign-off's within 5 ps
(runs/run20_correlation.rst); cells and nets are counted against release 1.2's DEF by
``scripts/def_changes.py`` (on the branch), which counts attempt 1's layout at 704 added, 350 removed, 10
resized, 8 moved and 2,744 rerouted against sign-off's 704, 350, 10, 8 and 2,734.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of the new cells
     - Routing
     - Setup (ns)
     - Added
     - Nets rerouted
   * - eco2a
     - at the mean of their neighbours, sites under Metal1 wiring blocked
     - held, neighbours over new cells released
     - -4.681
     - 367
     - 1,063
   * - eco2b
     - at the mean of their neighbours
     - held, as eco2a
     - -0.280
     - 293
     - 841
   * - eco2c
     - override gates at their registers, the rest as eco2b
     - held, as eco2a
     - -0.929
     - 334
     - 989
   * - eco2d
     - as eco2c, the override gates pulling no other cell
     - held, as eco2a
     - -4.490
     - 402
     - 1,176
   * - eco2e
     - one cluster in free space within 800 um (bins without rows counted free)
     - held, as eco2a
     - -4.858
     - 438
     - 1,174
   * - eco2f
     - as eco2e, free space from the rows
     - held, as eco2a
     - -1.060
     - 398
     - 1,075
   * - eco2g
     - cluster anywhere on the die; module synthesized at 4 ns
     - held, as eco2a
     - -0.707
     - 355
     - 998
   * - eco2h
     - as eco2g
     - open: the router may move neighbours
     - -0.137
     - 347
     - 1,683
   * - eco2i
     - as eco2g, sites under Metal1 wiring blocked and left out of the free space
     - held, neighbours released only where pins had no way in or faults stayed
     - -0.889
     - 427
     - 1,301

eco2i ran from a working copy of the branch's last commit with its two changes (blockages kept through the
cluster search, no release over new cells up front), which were not committed; the release rounds still took
490 held nets beside the first routing's faults and 436 beside the second's. Two more trials started from
eco2h's first routing: its repair with the start nets free for new buffers (start
cells still held) ended at -1.331 ns, and its routing with the constraints read, so that the router weighs
slack, at -0.164 ns. Sign-off's frozen check (``--only frozen,goals`` on eco2h) counts 347 cells added and
1,665 nets rerouted, and passes cells_removed, cells_resized and cells_moved at 0; its frozen item fails only
because the except list of attempt 1 names 358 cells that eco2h leaves alone.

Every run has cells_removed 0, cells_resized 0 and cells_moved 0, hold at the fast corner of +0.112 ns or
better, a clean detailed route and no netlist mismatch. The layout of eco2h is the last one in
``build/eco2/layout``; its change picture (``scripts/eco_map.py``) shows the new logic in one cluster east of
the middle stack, near the south taps, and scattered scan, clock and repair cells:

.. image:: eco2_changes.png

What limits it
--------------

* Held routing. Every other net is written to a scratch DEF as special wiring, which the router keeps, and
  only the touched nets are routed and spliced back (``flow/def_hold.py``, ``flow/route_held.tcl``). It works
  on small edits (30 nets routed and spliced with the rest of the DEF byte for byte, full DRC clean), but the
  new cells go into fill sites under other nets' Metal1 and Metal2 wiring, and their pins then have no way in
  (DRT-0073) or are shorted (110 shorts and 114 spacing faults on routed nets in the first full-size route). The nets over each new
  cell must be routed again too: 350 to 500 of them per run. Routed among held wires they take detours, and
  one such net (``net9774``, behind ``u_regs.cmd_data[26]``) grew to 0.55 pF, which cost a frozen path about
  0.9 ns (eco2g).
* Open routing (eco2h) takes shorter paths but moves 1,683 nets, and still slows the frozen path from
  ``u_regs.cmd_data[30]`` into ``u_policer.g_bucket[0].s13_room[23]`` from +0.152 to -0.137 ns: its
  buffered net ``rebuffer15007`` now carries 0.10 pF.
* Room. The fill sites near the answer registers and the verdict registers are few. Placed at the mean of
  their neighbours, the module's cells were legalized up to 480 um apart, and the counter's carry logic,
  built for 8 ns, missed by up to 4.9 ns; its repair on extracted wires, with every start cell held, then
  added up to 174 buffers, which the placer could only put where sites were free. The cluster search (eco2f,
  eco2g) keeps the counter within about 100 um, but new cells were still legalized 107 to 150 um from their
  starting places, and the override gates' frozen inputs have less slack than the counter.
* Goals. The fewest cells added were 284 (the trial with free start nets) and 293 (eco2b); the 152 cells of the module, four clock leaf copies and the
  repair's buffers leave little of the 300. No run came near 600 nets: the new and tapped nets and the relinked
  scan links are about 350, and the nets over the new cells add as many again.

A third attempt was not made in this session. It would need room made for the new logic before it is placed
(for example by taking the decap cells near the answer registers out, which sign-off does not count), and the
tapped nets buffered at their source so that no frozen wire carries a long new branch.

Not run
-------

The whole sign-off of an eco2 layout was not run, since the flow's own timing already showed setup missed;
only its frozen and goals checks ran, on eco2h (above). Neither ``--release`` on pcl-eco1 nor ``make
eco1-views`` for a release 1.4 was run. With attempt 1 still at the head, a fresh clone of commit 8281f7c ran
``make signoff`` over both configurations (pcl SIGNOFF PASS, pcl-eco1 SIGNOFF OPEN on its goals, own checks
passing, both DEFs rebuilt byte for byte), and the kit's extra DRC rules ran on release 1.3's ECO layout on
their own (862 rules, drc 3 of 3 items passed, 86 minutes).

Found on the way
----------------

Attempt 1's stage took every filler out before placing, decap cells included, and put back only fill cells:
release 1.3's layout (``build/eco1/layout``) has none of the 1,112 decap cells of release 1.2. Sign-off does
not count decap cells in its frozen figures, and its IR and EM checks are static, so nothing flagged it. The
attempt 2 stage takes only the fill cells out. This is listed as a weak spot of release 1.3.
