run20: flow timing that agrees with sign-off
=============================================

On run19 the flow's final report read setup +0.11 ns and sign-off +0.013 ns on the worst path, from
``u_mbist.bist_expect`` into a lane's ``bist_fail`` across the die. The routed ECO closes on the flow's figures,
so a layout that the flow calls clean could miss in sign-off. We timed the 20 worst setup and the 20 worst hold
endpoints of sign-off's slack table in each mode at the slow and fast corners both ways, with the flow's own 20
worst added, and put the paths side by side (``make timing-correlation``, ``scripts/timing_correlation.py``).
The sign-off side runs in OpenROAD from the routed DEF with one corner's libraries and sign-off's extraction,
as sign-off's timing check does, and it gave sign-off's own slack within 1 ps at every endpoint compared; an
endpoint whose path a ``set_max_delay`` binds is left out and listed.

Causes
------

Two things differed, and both made the flow's figures wrong rather than sign-off's.

The extraction. The platform's wire settings (``setRC.tcl``), which every stage sources for the estimates, write
a tenth of the technology LEF's cut resistance into the database (2 ohms for a Via1 cut, against 20), and the
layout tool's extraction takes the database's figure. Net resistance came out at 0.13 to 0.53 times sign-off's
(5th to 95th percentile over run19's nets). With the cuts set back to the LEF's values the resistance matched
within 1%, but the layout tool's extraction still read 5% more capacitance than sign-off's at the median net
(14% at the 95th percentile), and the worst setup path then read 0.17 ns worse than in sign-off. The extraction
now runs in the open tool that sign-off runs, from a DEF of the layout (``flow/extract.tcl``, called by
``extract_corners`` in the routed ECO, the final stage and the views), and its per-net resistance and
capacitance equal sign-off's (ratio 1.000 at the median, 0.999 to 1.002 from the 5th to the 95th percentile).

The port budgets. The constraints count each port's budget from the mean clock arrival at the time they are
read (``at_mean_arrival``, which picks a reference register's clock pin). The flow read them before its
extraction, so the reference pins and their arrivals came from the unextracted tree; sign-off reads its
extraction first. ``final.tcl`` and the routed ECO now read the constraints again once the wires are
extracted. This was the cause of the largest differences, on the ``fd_in`` paths into ``u_fd_pipe``.

Derates (0.95 early, 1.05 late on cells and nets), clock uncertainty, clock reconvergence pessimism and the
libraries were the same on both sides once the budgets agreed.

Results
-------

Largest flow-minus-sign-off slack difference over sign-off's 20 worst endpoints of each kind (ps). mbist reads
as func at both corners. "Before" is the flow as it stood, on run19's routed layout; "after" is the fixed flow's
timing of that same layout; run20 is the layout rebuilt with the fixed flow, against its own sign-off.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Before, setup
     - Before, hold
     - After, setup
     - After, hold
     - run20, setup
     - run20, hold
   * - func, slow
     - 124.5
     - 61.8
     - 2.5
     - 1.3
     - 1.6
     - 4.1
   * - func, fast
     - 323.2
     - 70.5
     - 2.7
     - 1.2
     - 2.5
     - 0.4
   * - shift, slow
     - 141.1
     - 61.8
     - 1.5
     - 1.3
     - 1.5
     - 4.1
   * - shift, fast
     - 184.2
     - 70.5
     - 1.6
     - 1.2
     - 1.6
     - 0.4

Lines of the before and run20 tables for the worst setup endpoint (ps; launch and capture are the clock
arrivals, cell and net the data path's delays, cap the data path's load):

::

         slack so  flow-so  launch  capture   crpr  margin    cell     net  cap %  endpoint
   max       13.1    114.7   -29.6    -54.9    1.0     0.5   171.0  -309.5    1.5  ...g_lane[0].u_rule_hi.bist_fail (run19, before)
   max       72.4    122.5   -20.9    -37.1    0.0     4.6   139.3  -273.4    1.8  u_fd_pipe.west_stage[4] (run19, before)
   max      120.0     -0.8     0.5      0.6    0.1    -0.1     0.9    -0.0    0.0  u_regs.hand_wdata[19] (run20)

On the flow's own worst endpoints that sign-off's lists leave out, two output ports still differ: ``fd_out[34]``
hold at the slow corner reads 143 ps worse in the flow (sign-off +540.7 ps) and ``fd_out[138]`` setup at the
fast corner 52.7 ps worse (sign-off +2.97 ns). Both are port budgets against a reference register's clock pin,
timed in a session with both corners loaded, where the capture clock's arrival and its reconvergence
pessimism mix the corners. The flow is pessimistic there and far from binding, so this was left as it is.

run20
-----

run20 is the layout rebuilt from an empty build folder with the fixed flow (8 threads, flow of commit 0224562,
RTL 772aabc unchanged). The stages up to global routing gave the same results as run19 (global-route overflow
14,112 tracks over the reserves, no edge over its full capacity); the routed ECO, now on sign-off's extraction,
started from setup -0.25 ns, changed 493 cells, routed 861 nets again and ended at setup +0.12 ns and hold
+0.10 ns. Sign-off's slack check reads setup +0.120 ns (slow) and hold +0.112 ns (fast) on run20, against
+0.013 and +0.075 ns on run19. The full tables are ``runs/correlation_run19_before.txt``,
``runs/correlation_run19_after.txt`` and ``runs/correlation_run20.txt``.

The correlation script was seen to fail on a sign-off slack table with one endpoint's setup slack raised by
5 ps, and on a sign-off folder without the mode's timing folder.

Sign-off of run20
-----------------

``make signoff BUILD=build/run20 SIGNOFF_OUT=build/signoff/run20 NUM_THREADS=8`` at commit 42073e5 (flow files as
in 0224562) took 27 minutes:

::

   PASS  slack        63 of 63 items passed, 216 s
   PASS  power        4 of 4 items passed, 621 s
   PASS  ir           2 of 2 items passed, 776 s
   PASS  routing      6 of 6 items passed, 779 s
   PASS  drc          3 of 3 items passed, 1153 s
   PASS  lvs          11 of 11 items passed, 1155 s
   SIGNOFF PASS pcl: 30 passed; not applicable: frozen, rebuilt, levels, record
   em_check: pass, worst ratio 0.997
   utilization 61.2%: cells 1020331 um2 over 1667268 um2 of core outside 23 SRAMs and halos
   signoff-own: 7 checks run, none failed

.. list-table::
   :header-rows: 1

   * - Figure
     - run19
     - run20
   * - Setup, slow corner (ns)
     - +0.013
     - +0.120
   * - Hold, fast corner (ns)
     - +0.075
     - +0.112
   * - Peak power over the window (mW)
     - 335.08
     - 335.27
   * - Static IR drop, VDD and VSS
     - 0.40%, 0.40%
     - 0.40%, 0.40%
   * - EM worst ratio
     - 0.996 (Via4)
     - 0.997 (Via4)
   * - pkt_clk insertion and skew, slow corner (ns)
     - 1.947 to 2.377, 0.430
     - 1.947 to 2.377, 0.430
   * - Cell area (um2), utilization
     - 1,017,891, 61.1%
     - 1,020,331, 61.2%

The ECO's 493 changed cells lie on run19's placement, so the layout looks as run19's
(``runs/run20_final_layout.png``). The EM margin stays at 0.3% of peak, the ten worst elements lying between 0.940 and 0.997; the aim
of 0.9 is not met. The views of run20, written by ``make views BUILD=build/run20 RUN_NAME=run20``, pass their
check (20 files), and the peak window's SAIF gives 335.27 mW in the open tool, +0.000% against sign-off.

Release 1.2
-----------

A fresh clone of commit a8ea177, with an empty build folder and 8 threads (``make gds picture-final``, then
``signoff run signoff/pcl.toml --release -j 8``, ``make signoff-own`` and ``make views RUN_NAME=run20``), took
34 minutes:

::

   55451a61d18e4abe3130f4e00b1713be31fa3cb35586fbe01e4b02d561d8594f  build/pcl/final.def   (run20's, the same)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pcl: 30 passed; not applicable: lock, frozen, rebuilt, levels
   signoff-own: 7 checks run, none failed
   ok   every view stamped with run run20, commit a8ea177
   views: all 20 files pass

The lock check does not apply in the clone, which has no lock folder beside it; it passed in the working tree's
sign-off of run20.
