run06: sign-off groups of the routed layouts
============================================

Both routed layouts of run06 were judged by ``make signoff-partial``, which runs
``signoff run signoff/pcl.toml --only slack,electrical,clocks,placement,macros,grid,routing,antenna`` into
``build/signoff-partial``. Its verdict is FAIL for both, since neither passes every group, and the whole
sign-off run was not made.

.. list-table::
   :header-rows: 1

   * - Group
     - First routed run (rtl a252f26a)
     - run06 (rtl 428066f1)
   * - placement
     - pass (3 items)
     - pass (3 items)
   * - macros
     - pass (11 items)
     - pass (11 items)
   * - grid
     - pass (7 items)
     - pass (7 items)
   * - clocks
     - pass (24 items)
     - pass (24 items)
   * - routing
     - pass (6 items)
     - fail: 2 Metal2 spacing markers between ``net21225`` and ``net8291`` at (1881.84, 1462.46) um
   * - antenna
     - pass
     - fail: ``g_slice[1].u_slice.s6_key[15]`` on Metal4, ratio 221.34 against 200
   * - slack
     - fail: setup -0.243 ns in BIST mode, hold -0.816 ns and output hold -0.482 ns in shift mode
     - pass (63 items), setup slack 0.010 ns, hold slack 0.000 ns
   * - electrical
     - fail: 16 ``fd_in`` ports without a buffer
     - fail: slew at 22 pins at the slow corner, worst 1.741 ns against 1 ns at the state macro's
       ``A_BIST_EN`` and ``B_BIST_EN``

A few lines from the second run::

   PASS  slack        63 of 63 items passed, 206 s
   FAIL  electrical   22 of 28 items passed, 205 s
           fail slew/func/slow_1p08V_125C: 22 pins over; worst u_policer.u_state_commit.u_macro/A_BIST_EN 1.741 ns (at most 1)
   FAIL  routing      5 of 6 items passed, 420 s
   PASS  clocks       24 of 24 items passed, 437 s

The slack and port-buffer failures of the first run were cured by the BIST and shift scenes and by the port
buffers (run06). The slew failure is new in the second run and lies on the BIST enables, which are constant
in the functional mode. It has not been diagnosed. The routing markers are the Metal2 fault that the route
repair left at the profile table, and the antenna fault is the one left after the antenna pass and the
rip-up rounds.
