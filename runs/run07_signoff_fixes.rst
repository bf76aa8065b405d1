run07: strap trees, pin knots, antennas after rip-up and the row stacks
=======================================================================

This run takes the three layout failures of run06 and the electrically overloaded row via stacks. The
layouts were built in ``build/pd3`` (work-tree RTL synthesized before commit e82e0df) and ``build/pd3-ci``
(RTL of e82e0df, from an empty folder by ``make ci-layout``).

Causes and fixes
----------------

The BIST enables had 1.74 ns of slew because case analysis holds ``test_mode``, ``scan_en`` and
``mbist_en`` constant in every mode, and repair passes over constant nets. With the case analysis lifted,
the placement tool reported the same 22 pins (up to 1.59 ns on the run06 layout). Repair at placement and
on the global routes now runs with the three straps freed, and the constraints are read again after it.

The Metal2 marker at the profile table's ``A_ADDR[2]`` and ``A_BIST_ADDR[2]`` pins stayed after rip-up,
another seed, vias kept inside the pins, wires off the tracks and routing the two nets first. Moving the repair
buffer that stood 8 um in front of the pins by 6 um, and routing its nets again, cleared it. The route repair
of ``flow/detail_route.tcl`` now does that from its second round on. In ``build/pd3-ci`` the first route left a
spacing fault and a short on Metal2, and one round of rip-up cleared both.

The antenna fault on ``g_slice[1].u_slice.s6_key[15]`` came from the rip-up rounds, which ran after the
antenna cure. Antennas are now checked after the rounds, with a 10% margin.

Supply electromigration
-----------------------

``scripts/em_check`` on sign-off's currents (1.25 times peak power, half the LEF limit) showed every level of
the row stacks over its limit. With stacks at every TopMetal1 strap pair (``PDN_RAIL_STACK_PITCH`` 40 um
instead of 80) the lane channels, node channels, row gap and south band pass. What is left is 41 stacks in the
top rows of the north band, all within about 40 um of the three north supply taps, and the Metal1 rail beside
them.

.. list-table::
   :header-rows: 1

   * - Layer
     - run06 (stacks at 80 um)
     - pd3 (stacks at 40 um)
   * - Via1 to Via4
     - 2.441
     - 1.627
   * - Metal1
     - 1.006
     - 1.126
   * - TopVia1
     - 0.437
     - 0.238
   * - TopMetal1
     - 0.124
     - 0.133
   * - TopMetal2
     - 0.245
     - 0.230
   * - stacks over the limit
     - 381 of 10,064
     - 41 of 20,626

Static drop passed the ir check on pd3 (peak power 142 mW). Overflow after the global route rose from 91 to
404 tracks (pd3) and 280 (pd3-ci), all on edges with free tracks.

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - pd3 (``build/signoff/pd3-partial``)
     - pd3-ci (``build/signoff/ci``)
   * - routing, antenna
     - pass, pass
     - pass, pass
   * - placement, macros, grid, clocks
     - pass
     - not run
   * - slack
     - fail, setup -0.153 ns (``rdata[35]`` to ``bist_fail`` in lane 1, a nand4_1 on 410 um of Metal5)
     - fail, setup -0.007 ns (2 endpoints, ``rdata[8]`` to ``s10_profile[1]``)
   * - electrical
     - fail, 86 fF against 64 fF at ``A_DOUT[37]`` of lane 3 (the flow saw it too, after detailed routing)
     - not run

The strap slews are gone in pd3. For the capacitance and the extraction gap, pd3-ci repairs on global routes
with 20% slew and 25% capacitance margins and a setup margin of 0.1 ns, which brought setup to -0.007 ns.

``make ci-layout`` took 13 minutes from an empty folder on 8 threads (flow 7, sign-off 6).

Not done
--------

The north-band stacks near the taps, the last 7 ps of setup, the electrical group on pd3-ci, ``make early``
and the whole sign-off run on these layouts. ``build/pcl`` was not rebuilt because the whole run on it had not
finished.
