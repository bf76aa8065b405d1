Cressida-PCL design review
==========================

The plan was reviewed by reading and computing only, against the project
requirements and the design plan. Each finding below is a concrete case worked
through the plan, or a budget recomputed from it, that shows a fault. Cases R1
to R9 are the serious findings of the first review and M1 to M22 its minor
ones. Cases S1 to S5 come from a second review of the plan and are settled in
the interface specification, sections Rules, AHB-Lite slave, Policer and
Resets. Cases D1 to D11 come from a review of the one-slice derivative's plan
(design plan, One-slice derivative) by a reviewer who had only the
requirements and that section, and who recomputed its figures from the kit's
SRAM and technology views. The review ran while the first full pass (run
s1a) was being built on the arrangement it reviews; its fixes went into the
second pass.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 34 15

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Five rules (IPv4 source /32, IPv4 destination /32, two L2 MACs /48,
       EtherType 0x0800) all fall in slice 0 by number. Three levels fix at
       most 24 key bits, so one leaf needs all five, but a row holds four. The
       list cannot be loaded while slice 1 is empty.
     - serious
     - Split point B in a register, chosen by the table builder. Slice 0
       holds rules 0 to B-1 and slice 1 the rest, and B is added to the rule
       number when slice 1 wins. The builder's limits are stated in the
       specification.
     - bench run overlap
   * - R2
     - A rule is replaced one 64-bit bank at a time ("10.1/16, UDP, ports
       5000 to 5010, profile 3" by "10.2/16, TCP, port 80, profile 7"). For
       several headers a UDP frame from 10.2.x.x to port 5005 hits profile 7,
       which neither list gives.
     - serious
     - 128-bit staging, and one slot writes both banks of the lane at edge 8.
       Trees are changed build-then-switch.
     - bench run tables
   * - R3
     - A NONSEQ write comes in the first cycle after ``fab_rst_n`` is
       released. The address-phase flops are still held by a release
       synchronizer, so the write is dropped and answered OKAY.
     - serious
     - The bus-facing flops use ``fab_rst_n`` directly. Only the copy for
       the packet domain is synchronized.
     - bench run ahb
   * - R4
     - The packet side acknowledges a commit, then a packet reset clears the
       slot before it reaches its table, and the bus has seen OKAY. Or a
       fabric reset just after a request clears its address and data, and the
       packet side writes zero into word 0.
     - serious
     - Acknowledge only once the word is written, and answer ERROR (may or
       may not have been applied) when the packet reset comes first. The
       request's address and data flops have no reset. A commit without its
       staged pieces gets ERROR.
     - bench runs reset_pkt and reset_fab
   * - R5
     - ``pkt_rst_n`` falls 0.2 ns before the edge of a table-write slot.
       MEN and WEN change inside the macro's setup and hold window, so the
       write is undefined, and ``hdr_ready`` or ``vd_valid`` can fall inside
       a neighbor's capture window.
     - serious
     - The packet-domain reset asserts and releases in step with
       ``pkt_clk`` through its synchronizer. Flops at macro pins have no
       asynchronous reset, and the enables are cleared synchronously.
     - bench run reset_both
   * - R6
     - Back-to-back headers on one policer make port A write and port B read
       the same address at the same edge. The macro has no conflict handling,
       so neither result is defined.
     - serious
     - Port B is not enabled when its address equals port A's write address.
       The bypass supplies the value.
     - port assertion in the two-port SRAM wrapper, under bench run policer
   * - R7
     - The planned outline of 3,220 x 2,013 um left 3.03 mm2 beside the
       macros, under 2.75 mm2 with halos. With scan and the clock tree,
       1.96 to 2.04 mm2 of cells would place at 71 to 76%, and no channel
       could widen.
     - serious
     - The outline is set from trial synthesis before RTL freeze (macros with
       halos plus 1.2 x synthesized area / 0.62, at most 7 mm2). The first
       trial is 3,320 x 2,075 um, with the extra width in the lane channels.
     - first placement: utilization and density map
   * - R8
     - The verdict register loads at edge 16 and is sampled at edge 17, so the
       pipeline already spent 17 cycles and the planned spare stage made 18.
       The refill product takes 8.8 to 10 ns with OCV, more than a cycle.
     - serious
     - Latency is counted to the sampling edge. The edge-3 key copy is
       removed, the product takes two stages, and the bypass distances
       become 1 to 5.
     - every bench run's latency figure, placed timing of the refill stages
   * - R9
     - A 110 um lane channel has 229 tracks on each of Metal2 and Metal4.
       Lane 1's key (about 246 wires) runs 1,577 um past lane 0 and, with
       results and control, fills about 62% of both layers before the supply
       stacks take their share.
     - serious
     - The north lane's key comes from the north band and the south lane's
       from a copy retimed in the south band. Rule fields lie along the macro
       edge in key order. Lane channels are 130 um.
     - first placement: global-route congestion in the lane channels
   * - M1
     - ICMP type and checksum are read as L4 ports and can match a port
       range.
     - minor
     - L4 is valid only for IPv4 with IHL of 5 or more carrying TCP, UDP or
       SCTP, with the ports inside min(64, ``hdr_len``).
     - bench run l4
   * - M2
     - A root cut of 8 bits reaches only 256 of the 512 level-1 words.
     - minor
     - The root cuts up to 9 bits.
     - bench run root9, outside sign-off's twelve (tb/run.sh and CI): both
       roots cut 9 bits, slice 1's with base 256 so that its upper cuts
       wrap, and 152 of the 240 hits come through slice 0's words 256 to 511.
       It fails with the root cut held to 8 bits, which the twelve runs pass.
   * - M3
     - The timestamp tick and width were not stated, so a long-idle policer
       could be refilled wrongly.
     - minor
     - Refresh at least every 2^21 cycles, a 16-bit timestamp of 64-cycle
       ticks that wraps at 2^22 cycles. A tick of 8 cycles or more keeps the
       refill inside the bypass distances at 0 or one rate.
     - bench run policer (tick crossings); bench run wrap, outside
       sign-off's twelve (tb/run.sh and CI, 25 s): traffic from 300 ticks
       before the wrap at 2^22 cycles to 80 ticks after it, and one policer
       left 65,541 ticks between its headers, which only the refresh keeps
       right. It fails with the refresh pointer stopped after the sweep or
       with the elapsed ticks not taken modulo 65,536, and the twelve runs
       pass both. The unit bench of pcl_policer also runs past the wrap.
   * - M4
     - An L2 rule cannot require a VLAN tag.
     - minor
     - Tag-present bit and its wildcard, taken from the spare bits.
     - bench run random
   * - M5
     - Profile write slots and the refresh both want the profile macro.
     - minor
     - Refresh only in slots with neither a header nor a table write.
     - bench run fill
   * - M6
     - A change of ``mbist_en`` can come within a cycle of a macro access,
       against the macro's rule for ``A_BIST_EN``.
     - minor
     - ``mbist_en`` changes only while ``pkt_rst_n`` is low, at least three
       cycles from each edge of it.
     - bench run bist
   * - M7
     - The Liberty times read data only from the functional clock pin, so a
       separate BIST clock leaves the BIST reads untimed.
     - minor
     - Each wrapper ties the BIST clock pins to the functional clock net.
     - run19: sign-off's rtl and equiv checks prove all 6,588 macro inputs,
       the 25 BIST clock pins included, equal to the RTL; the own clock
       check finds all 50 SRAM clock pins on pkt_clk within the skew limit;
       the mbist mode passes sign-off's slack check (21 of 21 items)
   * - M8
     - After BIST the tables hold the March background and classify with it.
     - minor
     - A classifier-enable register, clear after reset and after BIST, forces
       the default verdict until set. Table writes during BIST get ERROR.
     - bench run bist
   * - M9
     - A BIST compare on the raw ``DOUT`` cannot close at 8 ns.
     - minor
     - The collar compares the registered read data.
     - bench run bist
   * - M10
     - "Each chain on one clock" contradicts the lockup latch.
     - minor
     - The fabric-domain flops sit at the end of one chain behind a lockup
       latch, and both clocks are timed together in shift.
     - run19: the own scan shift check (16 chains, both clocks from one
       shift clock, 4,096 bits, no error); sign-off structure (the lockup
       latch is the one latch); sign-off slack in shift, whose worst setup
       path (+21.38 ns, slow corner) runs from ``scan_lockup`` into a fabric
       flop
   * - M11
     - A packet reset clears the packet-domain registers and ends transfers,
       and software is not told.
     - minor
     - A sticky status bit in the fabric domain (STATUS[0]).
     - bench run reset_pkt
   * - M12
     - A classifier reset would disturb the switch's frame-data bus.
     - minor
     - ``pcl_fd_pipe`` has no reset.
     - bench runs reset_pkt and reset_both
   * - M13
     - The two-port read (6.56 to 6.86 ns) keeps only about 0.2 ns, less than
       the skew the tree may leave.
     - minor
     - The state macros are clocked up to 0.3 ns early, within the skew
       limit.
     - run19: sign-off slack, setup met in every mode and corner; the own
       clock check's skew of 0.430 ns over every sink. No check holds the
       lead itself: the own clock check's table has the state macros at
       1.947 to 1.950 ns at the slow corner, 0.32 ns ahead of the mean
       register arrival (2.267 ns).
   * - M14
     - The macros' data and address inputs need up to 1.4 ns of hold at the
       slow corner, more than a flop next to them gives.
     - minor
     - Delay cells on some 1,700 inputs, counted in the area.
     - run19: sign-off slack, hold met in every mode and corner (+0.075 ns
       at the fast corner); the final netlist holds 1,285 delay cells, which
       the own utilization check counts (61.1%). No check counts the delay
       cells at the macro inputs.
   * - M15
     - A serial bucket loop takes about 7.8 ns with OCV.
     - minor
     - Candidates are computed in parallel and selected.
     - bench run policer, placed timing of the refill stages
   * - M16
     - Turned portrait, the macros' ``VDD!`` pins lie in a band along the pin
       edge that a strap pitch can miss.
     - minor
     - A VDD strap covers each band, and ``VDDARRAY!`` is joined to VDD.
     - run19: sign-off grid (every supply pin on a net of its kind, no VDD
       pin or shape cut off) and macros (no supply fault on either macro);
       the own EM check on the macros' Via4 arrays
   * - M17
     - Via stacks on every macro supply pin leave few Metal5 tracks for the
       buses.
     - minor
     - Only a subset of the pins is connected.
     - run19: sign-off routing (no violation or open, signals on Metal1 to
       Metal5) and grid (no supply pin or shape cut off); the own EM check
       judges the arrays of the connected pins at the grid analysis'
       current (Via4 at most 0.996)
   * - M18
     - Metal1 and Metal5 both run east-west, so Metal5 straps cannot feed the
       rows.
     - minor
     - The rows are fed by via stacks from TopMetal1, and Metal2 to Metal4
       join the electromigration check.
     - run19: the own EM check judges Metal2 to Metal4 (0.113, 0.039,
       0.409) and Via1 to Via4 (0.942 to 0.996) on the grid analysis'
       segments; tests/em (a file without its Via2 to Via4 rows fails);
       sign-off IR drop 0.40%
   * - M19
     - Cut-layer ``DCCURRENTDENSITY`` was read per cut, while the LEF gives it
       per um2 of cut area.
     - minor
     - Half limits of 0.0072 mA a Via1 to Via4 cut, 0.12 mA a TopVia1 cut and
       4.05 mA a TopVia2 cut, with the cut counts in the plan.
     - run19: the own EM check judges each via array per um2 of its cut
       area against half the LEF's figure (0.2 mA/um2 on Via1 to Via4, 0.7
       on TopVia1, 5 on TopVia2), Via4 at most 0.996; tests/em (a stack over
       the Via1 limit fails)
   * - M20
     - A clock trunk from the south edge to the north corners is about
       3.6 mm, estimated at 2.6 to 3.0 ns of insertion.
     - minor
     - The pin is in the middle of the south edge and an H-tree spreads from
       the die center, with gates only at the last level.
     - run19: the own clock check (insertion 1.947 to 2.377 ns at the slow
       corner, and all 336 nets above the last buffer stage on the trunk
       rule); the floorplan check (``pkt_clk`` at x 1,496.4 um, the middle
       of the south edge). No check looks at the shape of the tree or where
       its gates sit.
   * - M21
     - The testbench was planned for one simulator only.
     - minor
     - It runs in both simulators.
     - every bench run, in both simulators
   * - M22
     - The cell limit of 58,000 admits up to 87,000 synthesized cells, and
       nothing weighs that against what this machine signs off.
     - minor
     - No change. The limit is a ceiling at twice the planned size, and the
       trial synthesis count is watched against the machine's capacity.
     - sign-off size check, run19: 28,109 cells, buffers and ties aside,
       against at most 87,000 (58,000 planned). No check judges the
       machine's capacity.
   * - S1
     - IPv4 rules could not say "any port". ICMP and later fragments have L4
       valid clear, so they missed a rule meant for any protocol.
     - serious
     - The range 0 to 65535 means any port whatever the L4 flag. Any other
       range needs L4 valid.
     - bench run l4
   * - S2
     - The minimum fabric reset was shorter than a table write still running
       in the packet domain, so the old write's acknowledge could end a new
       transfer with OKAY.
     - serious
     - After a fabric reset, the first transfer that needs the packet domain
       waits until the packet side reports idle. The fabric reset also clears
       the staged pieces, and the minimum reset lengths cover the
       synchronizers.
     - bench run reset_fab
   * - S3
     - The two slice roots and the split point could not be switched together
       under traffic. Moving B from 1000 to 999 gave some headers rule 1006,
       rule 1004 or the default verdict.
     - serious
     - ``ROOT0``, ``ROOT1`` and ``SPLIT`` are staged and applied by one
       ``SWITCH`` slot, the roots at the root cut and B at slice select.
     - bench run tables
   * - S4
     - The refresh clamped every bucket to a burst of zero until software
       loaded the profiles, so the first frame of a policer configured later
       was red.
     - serious
     - A profile commit fills both buckets of its policer, with the slot's
       tick.
     - bench run fill
   * - S5
     - An AHB state write overwrote the half of the timestamp that the two
       buckets share, which corrupted the other bucket's next refill.
     - serious
     - The state write carries only the count. Its slot refills the other
       bucket and writes both with the current tick.
     - bench run fill

   * - L1
     - The north key copy feeds lanes 0 and 2 in two channels, and the placer
       put its registers and most of lane 0's and lane 1's compare logic in
       channel chB, which then carried four lanes and overflowed.
     - moderate
     - Lane channels widened to 136 um, the row gap to 61 um, reserves and
       row via stacks retuned; overflow at placement fell from 21,237 to 84.
       A last key register per lane, which would let each lane's logic stay in
       its own channel, is not built.
     - layout runs run02 and run04
   * - L2
     - A packet reset landing just after the answer's acknowledge rose could
       clear the error flag while the fabric side still took it, so an ERROR
       answer could read as OKAY.
     - moderate
     - The error flag has no reset.
     - bench run reset_pkt: a packet reset at each cycle of a refused read
       (fails at steps 4 to 7 with a reset on the flag)
   * - L3
     - The last functional memory access can come up to 4 edges after
       ``pkt_rst_n`` falls, inside the 3 cycles the strap margin allowed
       before a change of the memories' BIST enable.
     - moderate
     - The strap may change only 5 cycles after the fall.
     - bench run bist (its strap timing)
   * - L4
     - The grid's row via stacks carry up to 2.4 times the electromigration
       limit near the north supply taps (run07). At the sustained peak of
       332 mW and the 5.6 mm2 outline the worst via reads 5.4 times (run10).
     - serious
     - Stacks at every TopMetal1 strap pair (40 um), a widened north tap pair
       and twenty-cut stacks near the north taps and the drive-16 clock
       buffers (run09: 0.94 at 142 mW). For the peak: every TopMetal1 strap
       unbroken over the macros (the bands' rails had carried the current
       from the band straps into the channel straps), no rows at the south
       taps, 8 um straps: still over at 2.39 (run14). Closed by the grid of
       L13: under the limit at 0.996 (run19).
     - project check check-em (run07 2.44, run09 0.94 at the old power;
       run10 5.41, run12 3.81, run13 3.74, run14 2.39, run19 0.996)
   * - L5
     - The synthesized logic is a third of the planned size, and the macro
       columns fix the outline, so the utilization is about 31% against the
       62% target.
     - moderate
     - The macros were arranged again for a 5.6 mm2 die (three arrangements
       judged, see L12), and the routed layout now fills 61.1% of the core
       outside the macros and halos (run19).
     - scripts/utilization on the routed run (run09 33.3%, run14 61.7%,
       run19 61.1%)
   * - L6
     - The strap ``mbist_en`` reaches the 46 BIST enables of the memories
       without a buffer tree, with slews up to 1.74 ns against 1 ns.
     - moderate
     - Repair at placement, on the global routes and in the routed ECO runs
       with the case analysis on the mode straps lifted, so they get a
       buffer tree.
     - sign-off electrical check (run08: 28 of 28 items pass)
   * - L7
     - The flow timed its routed wires at nominal capacitance, while sign-off
       reads the kit's extraction 12% higher at the slow corner, so a layout
       that met setup in the flow by 0.04 ns missed it in sign-off by
       0.007 ns (weak drivers on 130 fF nets).
     - moderate
     - The final stage and a new routed ECO stage time the same scaled
       extraction, and the ECO repairs slew, capacitance, setup and hold on
       it and routes only the touched nets again.
     - sign-off slack check (run08: setup +0.085 ns, hold +0.048 ns)
   * - L8
     - Five mutants survived the bench: the red counter's carry into its
       upper half, bit 7 of the peak refill product, the BIST read order, the
       sweep counter's enable and the timebase start.
     - minor
     - The fill run now counts exactly 65,536 red verdicts and reads
       RED_COUNT, and refills a peak bucket with mantissa 56 over 12 and 24
       ticks, which catches the first two. The other three cannot be shown
       by legal stimulus of the top level. The BIST read order shows only
       with a failing memory, which the bench cannot plant (the unit bench of
       pcl_mbist does and fails on that mutant). The sweep counter is read
       only while the sweep runs outside BIST, the mutant only lets it count
       in BIST or after the sweep, and the strap changes only inside a reset,
       which clears the count. With the
       timebase started at reset every tick moves by exactly 8 edges, so
       every elapsed time between two operations stays the same, and the
       first operation after the sweep finds a full bucket whatever the
       elapsed time.
     - bench run fill; signoff mutants, 29 of 30 and 18 of 20 caught

   * - L9
     - The power check averaged the whole workload run, most of which loads
       tables, and read 142 mW, below the single-port reads alone (181 mW).
       IR drop and electromigration were judged at that figure.
     - serious
     - The workload ends with 4,000 back-to-back minimum frames and prints
       their window, which sign-off's power check now uses (335.8 mW on the
       run09 layout, at the typical corner; 1.25 times it covers the fast
       corner's 415.8 mW).
     - bench run workload (peak_from_ns, peak_to_ns); sign-off power
       (run14: 336.1 mW)
   * - L10
     - The EM table of run09 listed six of the thirteen supply layers, and
       the EM check would have passed a layer whose currents were missing
       without saying so.
     - moderate
     - The check fails when a layer with supply shapes has no judged segment
       or estimate, or a via array has no segment, and every record gives the
       whole per-layer table. On run09 all thirteen layers had segments.
     - tests/em (a file without Via2 to Via4, TopMetal1 and TopVia2 rows
       fails)
   * - L11
     - The flow's final report read -0.15 ns where sign-off read +1.87 ns
       for the reset tree's recovery.
     - minor
     - The -0.15 ns was the worst slack over all path groups, a setup path
       into s10_rule[2], read beside the asynchronous group that the
       unsorted report printed first. On the reset path the flow read
       +1.76 ns; the 0.11 ns gap is the flow's extraction, about 5% more
       capacitance than sign-off's on long nets. The report is now sorted
       by slack and names each group's worst endpoint. From run20 the flow
       extracts in the open tool as sign-off does, with the LEF's cut
       resistance, and reads the port budgets on the extracted wires.
     - flow final report (final_wns.txt); run09 ECO rebuilt at 0.03 ns;
       make timing-correlation on run20: within 4.1 ps of sign-off over
       its 20 worst setup and hold endpoints of each mode and corner
   * - L12
     - The two portrait macro rows need 3,345 um of width, so no die of
       5.6 mm2 at 1.6:1 can hold them, and the 62% outline cannot be built.
     - serious
     - Three arrangements judged at global route (runs/run10_arrangements.rst):
       narrow portrait channels (5,456 tracks of overflow), landscape lane
       stacks (52,809) and portrait lanes with a landscape middle stack
       (3,325, routed clean). The middle stack is kept.
     - run10 trials A, B and C; run14
   * - L13
     - The supply grid of run14 was 2.39 times over the EM limit at the
       sustained peak: macro Via4 arrays facing the taps, row stacks under
       the north taps and in two lane channels, the south band beside the
       row-free boxes.
     - serious
     - A tap region in which each tap's current spreads in TopMetal2 first
       (no or single-cut tap vias near the taps, 30 um tap straps, no macro
       hookups within 200 um), 13 um TopMetal1, straps offset so that every
       lane channel's rails reach two stacks, landscape macros fed at their
       middle, row stacks sized by their cells' power after the tree. Each
       change was judged by a grid trial on a routed layout first.
     - grid trials t0 to t25 and runs run15 to run19 (runs/run15_grid.rst);
       run19's EM check passes at 0.996, nine elements over 0.9
   * - L14
     - The grid analysis that sign-off runs joins all shapes of a supply pin
       through its instance without resistance. A macro then carries grid
       current through itself (one lane macro's arrays 26.3 mA for 7.2 mA
       drawn, run14), and a cell's pin fingers carry part of the rail's
       current (0.115 mA through a finger of a delay cell that draws nothing,
       run16).
     - moderate
     - The EM check judges a Metal1 segment on a cell's pin outside the
       rails at the lesser of its current and its cell's whole supply
       current, from sign-off's power table, and says how many it bounded
       and what the largest would read unbounded (1.022 in run19). The
       macros' arrays are judged at the analysis' current, an upper bound,
       and the grid is shaped to keep it low (L13).
     - tests/em (finger cases: bounded for an idle cell, failing for a cell
       drawing 1 mW and without the power table); run19 check-em
   * - L15
     - The functional ECO (YELLOW_COUNT) puts 33 new flops into the scan
       chains of the routed layout, whose order the stitch by location had
       fixed, and rewires links that were routed.
     - moderate
     - Each new flop goes in next to its nearest chain element, the chain
       ends move so that the chains stay within one flop of each other, and
       no chain ends on a synchronizer's first stage or crosses the lockup
       latch. The new order is written as the stitch report.
     - eco1: own scan shift check (16 chains of 655 to 656 flops, 4,096
       bits, no error; it fails with the old order); sign-off crossings and
       structure on pcl-eco1
   * - L16
     - The ECO's 33 new clock sinks need room on the pkt_clk tree, whose
       leaves mostly drive the 8 pins that Liberty's fanout limit allows.
     - moderate
     - No leaf near the new flops had room, so they hang on five copies of
       nearby leaf drivers, each on its sibling's input net, which keeps
       their insertion near their neighbours'.
     - eco1: own clock check (slow 1.945 to 2.392 ns, skew 0.447 ns; fast
       skew 0.213 ns); sign-off clocks and slack on pcl-eco1
   * - L17
     - The ECO's cells lie beside the south taps, where the supply EM margin
       of release 1.2 was 0.3%.
     - moderate
     - The grid is unchanged and the ECO's cells draw little; their current
       enters the rails near the tap at x 1,995 um, whose Metal1 segments
       are checked with the rest.
     - eco1: own EM check (0.998 at worst, the south-east tap's Via4 array;
       the Metal1 segments near the south tap at 0.974 and 0.958) and
       sign-off ir on pcl-eco1 (0.40%)
   * - L18
     - An ECO that keeps the frozen logic taps its nets (the DECODE state,
       the register-read decode, the address and verdict registers and the
       answer registers' inputs), so nets on paths that the flow had closed
       gain loads, and an override gate stands in front of each answer
       register.
     - high
     - Taps by function pick, among the nets with the wanted truth table,
       one with room under the fanout limit. The override gates stand at
       their registers. Start cells and start nets are held during the
       ECO's repair, so a tapped path can only be mended by new cells.
     - eco2 runs (runs/eco2_yellow_count.rst): no tapped path was among the
       worst, but the routes of neighbouring nets, moved or released to make
       room, slowed two frozen paths by 0.3 to 1 ns, and no run met setup.
       eco3g (runs/eco3_yellow_count.rst): the tapped nets had
       0.84 ns or more to spare in release 1.2 and none of their paths is
       among the worst; sign-off's slack check passes at +0.029 ns (against
       +0.120 ns in release 1.2, so the aim of 20 ps is missed). Closed for
       the limit, not for the aim.
   * - L19
     - Attempt 1's ECO stage took the decap cells out with the fill cells
       and put back only fill cells.
     - moderate
     - Release 1.3's layout has none of release 1.2's 1,112 decap cells.
       Sign-off's frozen figures leave decap cells out, and its IR and EM
       checks are static, so no check saw it. The attempt 2 stage takes out
       fill cells only.
     - Found by counting the cells of the two DEFs (eco2 record); release
       1.3 is not rebuilt. Attempt 3 (eco3g) keeps all 1,112, as its
       change report counts. Open for release 1.3.
   * - L20
     - The ECO's routing moves start nets that it does not touch, and its new
       wires add coupling to the ones it holds, so frozen paths that the flow
       had closed can slow with no cell of theirs changed.
     - high
     - Clock nets and start nets on paths with under 0.5 ns of setup or
       0.15 ns of hold slack are held as special wiring while the ECO routes
       (4,204 nets); the cluster's place counts the held wiring beside it.
       The router may still move the other 46,000 nets, and the repair,
       held to new cells, cannot mend a moved start net.
     - eco3 runs: a moved net with 0.88 ns of room cost eco3h its last
       0.001 ns, and held nets gained up to 45% of capacitance beside new
       wires in eco3a. eco3g passes sign-off's slack check; its worst paths
       (+0.03 ns) are frozen ones into u_policer and u_regs.hand_wdata.
       Open: the margin is 29 ps.
   * - L21
     - The ECO's new cells draw their current through supply elements that
       release 1.2 had left near the EM limit.
     - high
     - The last ECO session adds Via4 arrays on the rest of the macro pin
       bar under every macro hookup at 0.99 of the limit or more in
       eco/release12_em_hot_spots.txt, on Metal5 that the routing left
       free, so no cell or signal wire moves (ECO_SUPPLY_REPAIR_RATIO).
       Keeping the cluster away does not serve: the EM probe
       (eco/cluster_em_probe.txt) found no free spot near the anchors that
       raises that array by less than 0.22% a mW, and the run that kept
       the cluster to the best spots (eco3r) missed setup by 0.25 ns.
     - eco3g: the Via4 array at (2186.08, 45.98) went from 0.997 to 1.001
       of the limit. eco3u (eco3g with the repair, 132 cuts on the west
       side of the pin bar): that array at 0.937, and the own EM check
       passes at 0.997 at worst, a Metal1 rail segment that was 0.995 in
       release 1.2. Closed for the limit; the margin at the worst element
       stays 0.3%.
   * - D1
     - The outline rule asks for 0.692 mm2 of routed cells over 1.116 mm2 of
       rows, but the 3.301 mm2 die that the arrangement's height sets leaves
       only 1.064 mm2 of rows: 65.0% by the plan's own factor, at the top of
       the band, not 62%.
     - medium
     - Die of 3.354 mm2 (2,316.96 x 1,447.74 um) for 1.116 mm2 of rows; the
       extra height goes to the row channel and the extra width to chA and
       chA'.
     - s1a: 64.9% routed on 3.301 mm2; s1b to s1d: 61.5 to 62.1%
       (runs/s1_02_first_pass.rst)
   * - D2
     - The header band's 60 um of rows (about 136,000 um2) cannot hold the
       533 header flops, the key, the node-word capture registers and three
       256-to-1 cut muxes (at least 172,000 um2 routed) at 62%.
     - medium
     - The plan gives the node stages the band and the upper central
       channel, and keeps the policer's room between the state tables.
     - s1b placement: the slice's registers between x = 863 and 1,412 um,
       y = 854 and 1,289 um; sign-off slack +0.043 ns on s1d and
       +0.163 ns on s1g (runs/s1_03_policer_margin.rst)
   * - D3
     - chA and chA' hold a lane and the 288 frame-data flops of a stage
       (18,300 um2, 31% of the channel), and a 92 um channel's 382 vertical
       tracks carry about 350 lane wires (90 to 93%).
     - medium
     - chA and chA' widened to 101 um; the placer puts the frame-data
       stages in the western lane channels.
     - s1b to s1d: global route after the tree within the free tracks
       everywhere, no router violation
   * - D4
     - Under the commit table the row channel carries lane 0's key and the
       table's own traffic, 370 to 400 wires, over about 500 tracks less
       the Metal5 straps; wires over the state tables cannot turn down into
       a lane channel, and the plan's two keys each way already exceeded
       its 420 tracks.
     - medium
     - Row channel widened from 104 to 115 um, and the plan's track count
       corrected.
     - s1b: 1,103 tracks of overflow at placement (2,536 before); global
       route after the tree within the free tracks
   * - D5
     - The macro hookups reached 0.997 of the EM limit next to pcl's south
       taps, each macro draws what it draws in pcl, and four lane banks
       stand within 75 um of the south taps here, so the aim of 0.9 is at
       risk with no measure for it.
     - medium
     - Judged on the routed layout: every macro rail joined near the taps,
       the south taps at the lane row's back-to-back seams, TopMetal1
       straps of 13.5 um.
     - own EM check: s1b 1.419, s1c 0.917, s1d 0.885
       (runs/s1_02_first_pass.rst); s1g 0.916, a row stack, not a macro
       hookup (runs/s1_03_policer_margin.rst)
   * - D6
     - The level-1 to level-2 cut path was not budgeted on the placement
       that D2 gives: up to 1.8 mm of wire plus the cut's mux levels.
     - medium
     - The plan states the path, about 4 ns of the 7.75 ns.
     - s1d and s1g sign-off: 63 of 63 slack items
   * - D7
     - Lanes 0 and 3 are 483 um beyond lanes 1 and 2, not 850 um.
     - low
     - Text corrected.
     - none needed
   * - D8
     - 287 x 2.6 um runs the frame-data pins to 806 um, and 2.6 um and
       4.2 um are not multiples of the Metal3 and Metal2 pitches.
     - low
     - Text corrected: the pitches are nominal and each pin is snapped to
       its layer's grid.
     - floorplan check: pins on their edges
   * - D9
     - The plan gave pcl about 10,600 clock sinks for 10,456 registers but
       pcl-s1 6,846 for 6,925, so the two were not counted alike.
     - low
     - Text corrected to the flow's count for both (10,397 and 6,846
       pkt_clk sinks: packet-clock flops and SRAM clock pins, without the
       fabric-clock flops).
     - none needed
   * - D10
     - The south tap's row-free box covers part of the verdict pins' span
       (x = 672 to 758 um of 498 to 758 um on the second pass's die), where
       the text said every pin reaches rows in the south band.
     - low
     - Text corrected; the verdict registers sit on rows either side.
     - s1d and s1g sign-off: output budgets met
   * - D11
     - The 1,860 tracks over the lane row are a gross count.
     - low
     - Text gives the gross 1,868 and the supply's share of up to a quarter.
     - none needed

Findings from later runs are added to this table as they are found, with the
run that shows them and the run that covers the fix.
