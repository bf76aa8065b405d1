run06: clock tree, routing, GDS and the sign-off groups
=======================================================

This run takes the settings of run04 and run05 through the clock tree, global and detailed routing, filler,
the GDS merge and the layout groups of sign-off. It uses rtl a252f26a's successor, rtl 428066f1 (28,861
cells, 10,456 registers), and it needed two further changes on the way, found on a first routed run of the
same settings (rtl a252f26a, kept as ``build/pd/route1``).

Placement and clock tree
------------------------

Placement met setup on ideal clocks with 84 tracks of overflow. The tree for ``pkt_clk`` has 2,020 buffers
in 11 to 14 levels, with at most 8 loads on every clock net. Its 542 nets above the last buffer stage carry
the double-width double-spacing rule ``clock_trunk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ns)
     - Skew over every sink, SRAM clock pins included (ns)
   * - slow
     - 1.912 to 2.298
     - 0.386
   * - fast
     - 0.857 to 1.014
     - 0.157

The state macros are clocked early by 0.299 ns (commit) and 0.228 ns (peak) against the mean register
arrival at the slow corner. SRAM clock nets that led by more than 0.32 ns got a buffer in front of their
pins (4 in all). Limits are 3.0 ns of insertion and 0.6 ns of skew.

First routed run
----------------

The first run routed clean (no router violation, no antenna fault), with setup +0.20 ns and hold +0.03 ns
on extracted wires in the functional mode. The layout groups of sign-off then found three things:

* 16 ``fd_in`` ports met a register with no buffer between, because setup repair had taken the port buffers
  out again. ``flow/port_buffers.tcl`` now puts them back after each repair (13 at placement).
* The BIST mode missed setup by 0.24 ns (``u_mbist.bist_men`` to a rule bank's ``read_done``), and scan shift
  missed hold by up to 0.82 ns on 50 crossings from ``fab_clk`` to ``pkt_clk`` and at ``scan_out[15]``. In
  shift both clocks are timed together, and the ``fab_clk`` tree is about 1.3 ns shorter. The flow repaired
  only the functional mode. ``flow/modes.tcl`` now adds BIST and shift as scenes of their own before the
  repairs after the tree and at global route.
* Before that, a detailed route of the same settings had left two TopMetal1 spacing faults on VSS above the
  peak state macro, where a core strap and the SRAM grid's strap ended 1.1 um apart. The power grid script
  now closes such gaps (2 of them).

Routing
-------

After global routing 91 tracks on 79 gcell edges exceed the reserves, and all of them have free tracks.
Timing on the global routes was setup +0.04 ns and hold -0.10 ns (one endpoint, ``fab_rst_n`` into
``u_fab_reset_sync`` in shift, fast corner).

Detailed routing left a short and a spacing fault on Metal2 at the address pins of the profile table and
the level-2 table of slice 0, and stopped there without its antenna cure (624 nets over the ratio)::

   Violations left: 1 Metal Spacing on Metal2, 1 Short on Metal2.
   [INFO ANT-0002] Found 624 net violations.

``flow/detail_route.tcl`` now repairs antennas with diodes and another pass when any are left, and then
rips up the nets of each remaining fault and routes them again with another seed. The antenna pass cleared
every antenna fault, but the rip-up rounds did not clear the last fault at the profile table's
``A_ADDR[2]`` and ``A_BIST_ADDR[2]`` pins, which lie 0.51 um apart, off the 0.42 um grid of the horizontal
tracks. The rip-up loop was
widened (nets of the SRAM pins within 3 um, five rounds) after the stage had run, and the widened loop was
run once more from the stage's own database. Its result is ``build/pcl/detail_route.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed run (rtl a252f26a)
     - run06 (rtl 428066f1)
   * - router faults
     - 0
     - 1 (Metal2 spacing, ``u_policer.u_profile_table``)
   * - antenna faults
     - 0
     - 1
   * - setup, slow, extracted (ns)
     - +0.20
     - +0.08
   * - hold, fast, extracted (ns)
     - +0.03
     - +0.07
   * - decap cells
     - 1,078
     - 1,067
   * - antenna diodes
     - 403
     - 419
   * - design area (um2)
     - 4,467,659
     - 4,480,947

The extracted figures are for the functional mode. The GDS (``build/pcl/final.gds``) is the final DEF merged
with the cells' and SRAMs' layouts by ``flow/merge_gds.py``, 124 MB.

.. image:: run06_placed_layout.png

.. image:: run06_density.png

.. image:: run06_route_congestion.png

Sign-off groups
---------------

The results of ``make signoff-partial`` are in ``runs/run06_signoff.rst``.

Not done
--------

The last Metal2 fault and one antenna fault are open. The route was not checked by KLayout's DRC deck, the
whole sign-off run was not made, and the electromigration of the halved row via stacks (run04) is not
checked.
