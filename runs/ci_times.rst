CI step times
=============

CI (``.ci/run``, which calls ``bash scripts/ci.sh``) took 32.0 minutes on
a5ff97c, over the aim of 30 minutes. Every run below is ``.ci/run`` on a
fresh clone with an empty HOME, on this machine's 15 cores.

Where the time went
-------------------

On a5ff97c the groups ran in this order: the RTL group on up to 6 threads
beside pcl's layout group on 8; then pcl's views beside the derivative's
flow on 8; then, once the RTL group had ended, the ECO's layout and checks
on 8. The step logs give:

.. list-table::
   :header-rows: 1

   * - Group
     - Steps and seconds
     - Ended at
   * - pcl's layout
     - place 38, early 37, floorplan 3, layout 568
     - 646 s
   * - RTL
     - model, units, em-check, function 180, directed 179, xprop 1,
       function-s1 142, directed-s1 161, xprop-s1 1, eco-bench 240,
       eco-synth 4, eco-equiv 5
     - about 913 s
   * - derivative, after pcl's layout
     - place-s1 21, early-s1 26, floorplan-s1 2, layout-s1 500
     - about 1,195 s
   * - ECO, after the RTL group
     - eco-layout 389, eco-checks 339
     - 1,923 s

The ECO waited for the RTL group only for its syntheses, which take 9 s, and
then ran alone for 728 s after the derivative had ended.

The new order
-------------

The ECO's syntheses now run first. The ECO's layout and checks start as
soon as pcl's layout has ended, beside pcl's views, and the derivative's
flow, still on 8 threads, starts when the RTL group's 6 threads are free. The
derivative also writes and checks pcl-s1's layout and timing views on 4
threads (views-s1), and the RTL group runs the mutant proofs that pass
(mutant-equiv). No step was dropped, and both layouts are still built on 8
threads, so their DEFs repeat byte for byte. From pcl's layout on, the ECO
and the derivative run side by side on 16 threads of 15 cores for about
five minutes.

.. list-table::
   :header-rows: 1

   * - Commit
     - Steps
     - Total
     - pcl's layout ended
     - RTL group ended
     - ECO ended
     - Derivative ended
   * - a5ff97c (old order)
     - 24 of 24 passed
     - 1,923 s (32.0 min)
     - 646 s
     - about 913 s
     - 1,923 s
     - about 1,195 s
   * - c242fc2 (new order)
     - 25 of 25 passed
     - 1,524 s (25.4 min)
     - 746 s
     - 1,002 s
     - 1,448 s
     - 1,524 s
   * - 3228a26 (new order, with mutant-equiv)
     - 26 of 26 passed
     - 1,636 s (27.3 min)
     - 762 s
     - 1,063 s
     - 1,524 s
     - 1,635 s

On c242fc2 and 3228a26 pcl's layout step took 643 s and 665 s against 568 s
on a5ff97c, and the RTL group's bench steps were slower too, since other
runs shared the machine. The path through the RTL group and the
derivative's flow now sets the total. Both runs rebuilt the DEFs of pcl
(55451a61), pcl-eco1 (5541ed3e) and pcl-s1 (b1a2cc88) byte for byte.

pcl-eco1 as a full layout
-------------------------

From be4f827 on, CI makes pcl-eco1's patched sources first (eco-src) and
builds pcl-eco1 through GDS with the layout checks (layout-eco1) where the
ECO's syntheses, layout and checks stood, so it has 24 steps. On a fresh
clone of be4f827 with an empty HOME all 24 passed in 1,662 s (27.7 min),
while another level's sign-off ran beside it on 8 threads. pcl's layout
ended at 852 s, the RTL group at 1,116 s, pcl-eco1 at 1,573 s and the
derivative at 1,662 s. It built the DEFs of run26 (5c604fe2), e22d
(e08bf6a7) and s1h (b9b33c81) byte for byte as in the work tree.
