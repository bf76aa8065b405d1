pcl-s1: margin on the policer path
==================================

Run s1d signed off with +0.043 ns of setup slack at the slow corner, against
the project's margin of +0.100 ns, while s1c had +0.212 ns on the same
netlist. Both worst paths of s1d start at ``u_policer.s12_profile``, the
register that selects the burst fields of a profile commit for both buckets.
This record reads that path in s1c and s1d, says why they differ, and
follows the fixes through runs s1e to s1g. Every run here is ``make gds
BLOCK=pcl-s1 NUM_THREADS=8`` (5 to 9 minutes) on the same synthesized
netlist and arrangement. s1c was rebuilt from the current scripts with
``PDN_TM1_WIDTH=13`` and gave its flow figures again (final setup +0.20 ns).

The path in s1c and s1d
-----------------------

The path runs from ``s12_profile`` through the select of the burst fields,
the burst decode and the 25-bit room subtraction into
``g_bucket[1].s13_room_over``. The peak bucket's stage-13 registers lie at
the east end of the row channel (median x 1,895 um), the committed bucket's
at the west end (median x 431 um), and the profile table in the middle
(x 1,062 to 1,254 um). The cells and wires, from the flow's extracted wires
at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - s1c
     - s1d
   * - ``s12_profile``
     - (743, 590), clock 1.72 ns
     - (743, 537), clock 1.63 ns
   * - select net to the peak side
     - inv_4 on 632 um, inv_8 on 284 um, then inv_4, inv_2, inv_2: at the
       select at 2.88 ns
     - one inv_4 on 1,145 um (805 um apart, 340 um of detour), inv_2 with
       fanout 8, buf_1, and2_1: at the select at 3.16 ns
   * - burst-field select, at x 1,572 to 1,586 um
     - a22oi_1 on 466 um: 1.25 ns, slew 1.59 ns
     - a21oi_1 on 440 um: 1.03 ns, slew 1.34 ns
   * - decode and subtraction, at x 2,020 to 2,060 um
     - 4.54 ns
     - 4.72 ns
   * - capture clock
     - 1.62 ns
     - 1.49 ns
   * - slack
     - +0.45 ns (s1c's worst, +0.212 ns, lies elsewhere)
     - +0.04 ns

The two layouts differ only in the TopMetal1 straps (13 and 13.5 um). The
grid's via stacks change the placer's routability inflation, and from there
each repair placed its buffers anew. In both, the profile register sits
310 um from the committed bucket and about 1,150 um from the peak one, and a
drive-1 gate drives the 440 to 470 um from the select to the peak bucket. In
s1c the repair split the long select net with an inv_8; in s1d it left one
inv_4 on a net that the router took 340 um round, with weak cells at the far
end, and the capture clock came 0.08 ns earlier. That is 0.37 ns on the
select net and 0.18 ns in the bucket's logic, less 0.22 ns that s1c lost on
its weaker select gate.

The flow's estimates did not see it coming. At global route the worst slack
was +0.31 ns in s1d, and on the same layout the placement estimate reads
this path at +0.44 ns against +0.04 ns extracted (0.08 pF against 0.10 pF on
the select gate's net). Read with the kit's extraction rules, the estimate
was still +0.37 ns, so most of the gap is the routed detours. The routed ECO
then repaired s1d's path from -0.247 to +0.081 ns by sizing 12 cells, just
over its margin of 0.08 ns, and the ECO's own rerouting took 0.04 ns of that
back.

Fixes
-----

- The profile register is held in the row channel above the profile table,
  in a box from (1110, 840) to (1210, 925) um (``PLACE_GUIDES`` in
  flow/pcl-s1.mk, an inclusive region made before global placement). Both
  buckets' stage-13 registers then lie about 730 um from it.
- The routed ECO repairs to 0.15 ns: the margin plus the 0.04 ns that its
  rerouting cost s1d (``ECO_SETUP_MARGIN``).
- When the ECO's setup repair ends below its margin it is called once more.
  On s1e the first call stopped after three sizing steps at -0.025 ns. In a
  scratch session on s1e's routed layout the same call went on to buffer
  when repair_design had not run before it, and a second call after
  repair_design buffered too (+0.154 ns). pcl's first call meets its
  margin (+0.122 ns), so pcl's ECO does not change.

No RTL was changed, and the outline and arrangement are s1d's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route (flow)
     - Before the ECO (extracted)
     - After the ECO (flow)
     - Sign-off setup / hold (ns)
   * - s1c
     - TopMetal1 13 um (rebuilt)
     - +0.12
     - +0.01
     - +0.20 / +0.11
     - +0.212 / +0.107 (first pass)
   * - s1d
     - TopMetal1 13.5 um
     - +0.31
     - -0.25
     - +0.04 / +0.10
     - +0.043 / +0.105
   * - s1e
     - guide, ECO margin 0.15 ns, named last scan flop
     - +0.31
     - -0.59
     - -0.11 / +0.08
     - not run
   * - s1f
     - s1e, with the repair's price of area set ten times lower
     - +0.31
     - -0.59
     - -0.11
     - not run
   * - s1g
     - s1e, with the second setup repair
     - +0.31
     - -0.59
     - +0.16 / +0.09
     - +0.163 / +0.093

In s1e the guide worked for its own path (+0.28 ns), but the worst path
moved to the profile table's BIST compare, ``u_profile_table.rdata[20]`` into
``u_profile_table.bist_fail`` (-0.11 ns): its cells were spread over both
sides of the table and the row channel, with wires of 410 to 620 um between
them, since the same read bits also feed the peak bucket. Before the ECO
the worst was ``u_state_commit.bist_fail`` at -0.588 ns, and the repair
stopped at -0.025 ns::

       1c |       0 |      13 |        0 |      0 |     0 |    +0.0% |   -0.025 |       -0.6 |     10 | u_policer.u_state_commit.bist_fail$_DFFE_PP0P_/D
       2c |       0 |      14 |        0 |      0 |     0 |    +0.0% |   -0.025 |       -0.6 |      9 | u_policer.u_state_commit.bist_fail$_DFFE_PP0P_/D
      3cx |       0 |      14 |        0 |      0 |     0 |    +0.0% |   -0.025 |       -0.6 |      9 | u_policer.u_state_commit.bist_fail$_DFFE_PP0P_/D

s1f set the repair's price of area lower, which changed nothing, and was
dropped. In s1g the second call took the ECO from -0.025 to +0.154 ns with
332 buffers and 119 resized cells::

   eco: setup repair again, from -0.025 ns
       final |       0 |     119 |      332 |      0 |     0 |    +0.1% |    0.154 |        0.0 |      0 | g_slice\[0\].u_slice.u_l1_table.rdata\[9\]$_DFF_P_/D

After s1g the profile register's paths have +0.87 ns (peak) and +0.79 ns
(committed). Sign-off's worst setup path runs from
``g_bucket[1].s13_rate_exponent`` into ``g_bucket[1].s14_base`` (+0.163 ns),
inside the peak bucket's refill shift. Hold is +0.093 ns, 0.012 ns less than
s1d's, at a lane bank's data input.

The placer and the legalizer kept every other cell out of the box, so its
8,500 um2 of the row channel hold only the register, one inverter that the
repair added to the register's group, and filler (the dark square above the
profile table in the picture below). That is 0.8% of the free core, and the
routed utilization is 61.8%.

.. image:: s1g_final_layout.png

The scan stitch now ends the sixteenth chain on ``u_ahb.req_write`` (scan
report of s1e: ``chain 15 flops 433 first u_hdr_in.s0_data[174] last
u_ahb.req_write$_DFFE_PP_``), and the crossing entry for ``scan_out`` names
that register alone. Sign-off's crossings check passed on s1g with it.

Not run
-------

Only s1g was signed off; its layout was rebuilt in build/pcl-s1 from the
committed scripts and gave the same routed DEF (sha256 b1a2cc88), and ``make
signoff-block BLOCK=pcl-s1`` there gave SIGNOFF PASS (30 passed) and 7 of 7
own checks. The own EM check reads 0.916 at worst, a ten-cut row stack at
VDD (746.08, 718.20) with 66 uA, over the aim of 0.9 (s1d: 0.885). The
stacks are sized after the clock tree from each cell kind's power, and only
three cells near that stack came later; the aim is missed, the limit is met. The guide's box was not varied, and no run took
the fixes one at a time past s1e: the guide alone and the second repair
alone were not run.
