Cressida-PCL design plan
========================

Cressida-PCL classifies Ethernet headers for the central-gateway switch and
meters them. It takes one header per cycle of the 125 MHz packet clock, walks
two cut-tree search slices to find the highest-priority matching rule, meters
the packet against that rule's two-rate three-color policer and drives the
verdict 17 cycles after the header was accepted. The block is hardened flat in
IHP SG13G2 with 23 SRAM macros. The first estimate of about 95,000 cells was
corrected by the trial synthesis to 28,851 (28,874 since RTL freeze). It is
built with ``NUM_SLICES`` = 2, and 1 is accepted, which halves the rule
capacity but not the throughput; the derivative pcl-s1 is that build (see
One-slice derivative).

The ports, the key and rule formats, the policer arithmetic and the register
map are defined in the Cressida-PCL interface specification and are not
repeated here. This plan says how the block is built inside.

.. list-table:: Units
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Work
   * - ``pcl_hdr_in``
     - input register and ``hdr_ready``
   * - ``pcl_extract``
     - two stages that skip the VLAN tags and build the 256-bit key
   * - ``pcl_slice`` (one per slice)
     - root cut from registers, level-1 and level-2 node reads, rule row
       address, four ``pcl_lane`` compares and the four-lane priority select
   * - ``pcl_policer``
     - profile and state reads, bypass, refill, bucket loop, write-back,
       refresh and sweep
   * - ``pcl_verdict``
     - slice select, global rule number, default verdict, output register
   * - ``pcl_fd_pipe``
     - the two frame-data register stages, which have no reset
   * - ``pcl_ahb``, ``pcl_regs``
     - AHB-Lite slave on ``fab_clk``, packet-domain registers, staging and
       table-write slots
   * - ``pcl_mbist``
     - March C- sequencer, with a compare collar in each SRAM wrapper
   * - wrappers
     - ``pcl_sram_1p_512x64``, ``pcl_sram_2p_512x32``, ``pcl_clock_gate``,
       ``pcl_sync``, ``pcl_reset_sync``


Clocks, resets and modes
------------------------

Nearly everything runs on ``pkt_clk`` (8.0 ns). Only the AHB-Lite slave and a
few status flops run on ``fab_clk`` (12.5 ns, asynchronous). The two domains
meet in a request and acknowledge handshake through ``pcl_sync``. The
address and data of a request sit in fabric flops without reset and are
sampled by the packet side only after it has seen the synchronized request.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - ``pkt_clk``
     - ``fab_clk``
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - ``func``
     - 8.0 ns
     - 12.5 ns
     - 0
     - 0
     - 0
   * - ``mbist``
     - 8.0 ns
     - 12.5 ns
     - 0
     - 0
     - 1
   * - ``shift``
     - 50 ns
     - 50 ns, in phase
     - 1
     - 1
     - 0

In ``shift`` both clocks come from the tester at 20 MHz and are timed
together, because one scan chain runs from packet-domain flops into
fabric-domain flops. ``mbist_en`` is a strap that only changes while
``pkt_rst_n`` is low, so ``mbist`` is a static case like the other two.

``pkt_rst_n`` goes through the two-flop ``pcl_reset_sync``, so the packet
domain enters and leaves reset in step with ``pkt_clk``. This matters for the
macros. Their enables have setup and hold windows of up to about 1 ns at the
slow corner, and an asynchronous assertion could land inside one and corrupt a
table write. For the same reason the flops that drive macro pins have no
asynchronous reset, and the enables are cleared synchronously. ``hdr_ready``
and ``vd_valid`` also change only just after an edge.

``fab_rst_n`` is the AHB system reset. The bus-facing flops use it directly,
so the slave takes a transfer in the first cycle after release, and a
synchronized copy tells the packet side. ``test_mode`` bypasses the reset
synchronizers. What each reset clears and its minimum length are given in the
interface specification, section Resets.


Pipeline
--------

Edge 0 is the edge at which a header is accepted. Each row below is the work
done in the cycle that ends at that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Work
   * - 0
     - input register
   * - 1
     - VLAN tags, L3 offset, fixed fields
   * - 2
     - IPv4 and L4 fields. The key is registered in each slice's node channel
       and at the head of the key pipeline to the lanes.
   * - 3
     - root cut, level-1 table latches its address
   * - 4
     - level-1 word registered at the macro
   * - 5
     - level-1 cut, level-2 table latches its address
   * - 6
     - level-2 word registered
   * - 7
     - level-2 cut, copies of the row address registered next to the lanes
   * - 8
     - rule banks latch the row
   * - 9
     - rule words registered
   * - 10
     - lane compares and four-lane priority select, slice result registered
   * - 11
     - slice select, profile table and both state tables latch the profile
       index
   * - 12
     - profile and state words registered
   * - 13
     - elapsed ticks and first half of the refill product, bypass select for
       distances 3 to 5
   * - 14
     - second half of the refill product and its clamp, bypass select for
       distance 2
   * - 15
     - bucket loop (refill, clamp to burst, length compare, conditional
       subtract) and color, bypass for distance 1
   * - 16
     - verdict register loads, state write-back latches on port A
   * - 17
     - the receiver samples ``vd_*``

The latency is 17 cycles, counted to the receiver's sampling edge, and there
is no spare stage. A stage added anywhere must be paid for by removing one
elsewhere.

SRAM read budget
~~~~~~~~~~~~~~~~

An IHP macro latches its address at an edge and delivers the data most of a
cycle later, so every read costs two edges and every ``DOUT`` goes straight
into a register placed at the macro. The address logic sits in the cycle
before, where the negative address setup of the macro helps. The read path is
clock-to-``DOUT`` at the slow corner (1.08 V, 125 C) from the kit's Liberty,
with the 5% late derate, plus about 0.05 ns of wire and the 0.19 ns setup of
``sg13g2_dfrbpq_1``, against the period less the 250 ps setup uncertainty::

   available              8.00 - 0.25                    = 7.75 ns
   1P, 0.19 ns slew, 5 fF 6.48 x 1.05 + 0.05 + 0.19      = 7.04 ns   margin 0.71 ns
   1P, worst table entry  6.73 x 1.05 + 0.05 + 0.19      = 7.31 ns   margin 0.44 ns
   2P, 0.19 ns slew, 5 fF 6.62 x 1.05 + 0.05 + 0.19      = 7.19 ns   margin 0.56 ns
   2P, worst table entry  6.86 x 1.05 + 0.05 + 0.19      = 7.44 ns   margin 0.31 ns

The macro and its read register share the clock tree down to the last level,
so OCV on the unshared part (about 1 ns of insertion at 5% each way) takes
another 0.1 ns. That leaves 0.34 to 0.61 ns for the single-port reads and only
0.21 to 0.46 ns for the two-port state reads.

The skew limit of 0.6 ns allows a state macro's clock to arrive well after
its read register's clock, which would turn the 0.21 ns into a failure. We
therefore build the tree so that the two state macros are clocked up to
0.3 ns early. Their read then keeps about 0.5 ns, which covers the residual
skew between the macro and its register. The offset uses 0.3 ns of the
0.6 ns skew budget, so every other sink must stay within 0.3 ns. The cost
falls on the inputs of the state macros. Their address setup is negative
(down to -1.27 ns at the slow corner) and their enables come almost straight
from flops, so the 0.3 ns is easily spent there. Single-port macros get the
same offset only where placed timing asks for it.

Hold is the other side. The macros' data and address inputs need up to
1.2 ns (data) and 1.4 ns (address) of hold at the slow corner and up to
0.6 ns at the fast corner. The early clock gives back 0.3 ns of that, and the
rest is fixed with delay cells (``sg13g2_dlygate4sd3_1``, 0.58 ns at the slow
corner) on up to about 1,700 inputs. That is 21 x 76 inputs of the
single-port macros and 2 x 54 of the two-port ones, since the bit masks are
tied. The area is about 0.03 mm2 and is part of the 1.2 factor below.

Policer loop
~~~~~~~~~~~~

The state write for header *j* latches at edge *j* + 16, and header *j* + *k*
latches its state read at edge *j* + *k* + 11. The macro therefore shows the
update only for *k* >= 6, and headers at distances 1 to 5 must be bypassed::

   stale when   j + k + 11 <= j + 16   ->   k <= 5

At *k* = 5 the read and the write meet on one address at one edge, which the
two-port macro does not resolve (its datasheet states that the ports have no
conflict handling). Port B is not enabled when its address equals port A's
write address at that edge. The bypass supplies the value anyway, and an
assertion in ``pcl_sram_2p_512x32`` checks that the ports never meet.

.. list-table:: Bypass
   :header-rows: 1

   * - Distance
     - Source
     - Selected in the cycle ending at edge
   * - 1
     - loop register
     - 15, inside the loop
   * - 2
     - loop result registered one edge earlier
     - 14
   * - 3 to 5
     - three-entry history of loop results
     - 13
   * - 6 and more
     - state macro
     - read at 11

For example, with headers at edges 100 and 103 on one policer, the first
writes its state at edge 116 and the second reads at 114. At edge 116 the
second header is in its stage 13 and picks the first one's result from the
history.

A tick is 64 cycles, so two headers less than 64 cycles apart have ticks that
differ by 0 or 1. Inside the bypass distances the refill is therefore either
zero or exactly one rate (mantissa shifted by exponent), which is a mux and
needs no multiplier. Any tick of 8 or more cycles would do for that. The 64
comes from the timestamp range below. Only state read from the macro can have
a long elapsed time and goes through the full product::

   elapsed  (t - s) mod 2^16                    16 bits
   product  elapsed x mantissa << exponent      16 + 8 + 15 = 39 bits, clamped to 2^24 - 1

The product takes two stages. Edge 13 registers the elapsed ticks and the
16 x 8 partial products reduced to two rows. Edge 14 registers the final add,
the shift and the clamp. In one cycle this chain is estimated at 8.8 to 10 ns
at the slow corner with OCV, which does not fit.

The loop itself runs once per cycle for back-to-back headers on one policer,
so it cannot be split. Written as a chain (add the refill, clamp to the
burst, compare with the length, subtract) it is estimated at about 7.8 ns.
We compute the candidates side by side instead, for each bucket with the
bucket *T*, refill *r*, burst *B* and length *L*::

   a = T + r      a - L      B - L      a >= B      a >= L      B >= L

Each is one adder deep (``a - L`` goes through a 3:2 compressor first). The
refilled value is ``a >= B ? B : a``, and the compare and the subtracted
value are picked the same way. Two mux levels then apply the color rules of
the interface specification, section Metering, across both buckets. The
placed timing of stages 13 to 15 is the check on these estimates.


Timing in the flow and in sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO closes on the flow's own extracted timing, so that timing must
read as sign-off's does. The flow extracts the routed wires in the open tool
that sign-off runs, from a DEF of the layout with the LEF's cut resistance,
and reads the constraints again once the wires are extracted, since each port
budget counts from the mean clock arrival at the time it is read. On run20 the
flow's slack lies within 4.1 ps of sign-off's over sign-off's 20 worst setup
and hold endpoints of each mode at the slow and fast corners; on run19, before
both changes, the flow read the worst setup path 0.1 ns better than sign-off
and port paths up to 0.32 ns apart (runs/run20_correlation.rst). Sign-off's
setup slack is +0.120 ns on run20, +0.026 ns after the first YELLOW_COUNT ECO
(release 1.3) and +0.029 ns after the third (eco3u, release 1.4), which agrees
with the flow's +0.029 ns on the same layout. On release 1.6, whose routed ECO repairs to
0.15 ns, it is +0.116 ns on run26 and +0.078 ns on e22d, pcl-eco1's full layout.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Count
     - Address latched at edge
     - Written at edge
   * - level-1 nodes, per slice
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 3
     - 3
   * - level-2 nodes, per slice
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 5
     - 5
   * - rule banks, low and high word of 4 lanes, per slice
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 16
     - 8
     - 8, both banks of a lane together
   * - profiles
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - 11
     - 11
   * - committed and peak bucket state
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 11, port B
     - 16, port A

Macro area is 21 x 0.1501 + 2 x 0.1507 = 3.45 mm2. ``A_DLY`` and ``B_DLY``
are tied high. Each wrapper ties the macro's BIST clock pins to the
functional clock, because the Liberty times the read data only from the
functional clock pin.

Table words are staged in the packet domain (128 bits for a rule, 64 for a
node or profile word) and the last AHB piece commits them. A commit becomes a
slot. ``hdr_ready`` drops for one cycle, and the slot travels down the
pipeline in place of a header and writes its table at the edge in the last
column. No lookup sees half a rule, and the latency does not move. A state
write goes through the bucket loop like a header, so the bypass history sees
it. A profile commit also fills both buckets of its policer when its slot
reaches edge 16.

Trees are changed build-then-switch. New rows and nodes go into free entries
first, then one parent word or the staged roots and split point switch over.
The ``SWITCH`` slot applies ``ROOT0`` and ``ROOT1`` at the root cut (edge 3)
and ``SPLIT`` at slice select (edge 11), so each header sees either the old
set or the new set.

Each state word holds one 24-bit bucket and 8 bits of the 16-bit timestamp
that both buckets share. A refresh slot (any cycle without a header or a
table write) refills the next policer in turn, and ``hdr_ready`` forces one
after 4,095 cycles without one. The timestamp counts ticks of 64 cycles::

   refresh interval   512 policers x 4,096 cycles = 2^9 x 2^12 = 2^21 cycles  (16.8 ms)
   timestamp range    2^16 ticks x 64 cycles      = 2^22 cycles               (33.6 ms)

Every policer is therefore refreshed within half the timestamp range, and an
idle policer is refilled correctly however long it waits. The forced slot
costs one header in 4,096, which leaves 124.97 Mpps. After the packet-domain
reset a 512-cycle sweep fills every bucket with ``hdr_ready`` low. The state
tables are the only ones a reset changes.


Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of 1.6:1 with its long side east-west. The outline
follows the cell area at 62% utilization, where utilization is standard-cell
area over the core less the macros and their 8 um halos. The routed layouts
of the first full pass held about 1.02 mm2 of cells (tree, repairs and hold
buffers included), so::

   core outside macros and halos   1.02 / 0.62          = 1.64 mm2
   macros with halos                                      3.82 mm2
   core margins (21 sites, 3 rows)                        about 0.11 mm2
   die                             at 1.6:1, at most     5.6 mm2

The die is 2,992.80 x 1,870.26 um (5.597 mm2). The routed layout of run14
fills the core outside the macros and halos to 61.7%, inside the band of 59 to
65%.

The two portrait rows of the first pass need 3,345 um of width for their
twelve columns and six channels, so the macros were arranged again for this
die. Three arrangements were judged at placement and global route, each
recorded in runs/run10_arrangements.rst:

* A, the same portrait rows with 88 um lane channels and 120 um node channels,
  overflowed vertically (5,456 tracks after the tree), mostly in the node
  channels, where the key runs from the level-1 tables in the north row to
  the level-2 tables in the south row.
* B, the rule banks landscape in stacks at the west and east edges, gave each
  lane a 69 um pin channel that opens at one end only and overflowed at those
  mouths (52,809 tracks at placement).
* C, the lane columns portrait as before and the seven node and policer macros
  landscape in one stack in the middle, overflowed least (3,325 tracks after
  the tree, all within the router's free tracks) and routed with no violation.
  It is the arrangement below.

Columns, stack and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule banks stand portrait (R90 family, 191.34 um wide and 784.48 um tall)
in four columns at each edge of the die, in a north and a south row. Each
lane's low and high banks face one lane channel, so a channel serves the
lane in the north row and the lane in the south row:

.. list-table::
   :header-rows: 1

   * - x from west (um)
     - Column or channel
     - Contents
   * - 18 to 210
     - W1
     - slice 0 low banks of lanes 0 (north) and 1 (south)
   * - 210 to 302
     - chA, 92 um
     - lanes 0 and 1, frame-data stage 1
   * - 302 to 493
     - W2
     - slice 0 high banks of lanes 0 and 1
   * - 502 to 693
     - W3
     - slice 0 low banks of lanes 2 and 3
   * - 693 to 785
     - chB, 92 um
     - lanes 2 and 3
   * - 785 to 976
     - W4
     - slice 0 high banks of lanes 2 and 3
   * - 976 to 1,104
     - V1, 128 um
     - slice 0 key copies and lane results
   * - 1,104 to 1,889
     - middle stack
     - node tables and policer, landscape
   * - 1,889 to 2,975
     - V2, E4 to E1
     - slice 1, mirror image of V1 to W1, with frame-data stage 2 in chA'

The middle stack holds the seven other macros landscape (a single-port macro
is 784.48 x 191.34 um, a two-port one 685.49 x 219.77 um), in pairs facing
each other across 79 um pin channels that open onto V1 and V2 at both ends.
From the north: the level-1 tables of slice 0 (facing south) and slice 1
(facing north) with their node logic between them, the level-2 tables in the
same way, the commit and peak state macros around the policer loop, and the
profile table facing the south band. The key therefore runs east-west along
the pin channels, with Metal5 over the stack's macros beside them, instead of
north-south through narrow node channels. The two state macros face one
channel, so the policer loop is about 100 um tall.

The north band is 140 um (120 um of rows) over the whole width and holds the
header register, the extractor and the head of the key pipeline. The lane
rows leave a 121 um gap between them and a 40 um south band. Under the stack
there are 50 um of rows for the verdict register, which the profile table's
pins face::

   width    8 x 191.34 + 4 x 92 + 2 x 8 + 2 x 128 + 784.48 + margins = 2,992.8 um
   height   140 + 2 x 784.48 + 121 + 40 = 1,870 um (lane columns)
   stack    140 + 5 x 191.34 + 2 x 219.77 + 3 x 79 + 3 x 8 + 69 = 1,866 um

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Placement
   * - header (``hdr_*``)
     - north
     - 533
     - spread over the edge in byte order, byte 0 to the west
   * - frame data in (``fd_in``)
     - west
     - 288
     - within the height of the macro rows
   * - frame data out (``fd_out``)
     - east
     - 288
     - at the same heights as ``fd_in``
   * - verdict (``vd_*``)
     - south
     - 26
     - west of the middle
   * - test, scan and BIST
     - south
     - 37
     - next to the middle
   * - ``pkt_clk``, ``pkt_rst_n``
     - south
     - 2
     - middle of the edge
   * - ``fab_clk``, ``fab_rst_n``, AHB-Lite
     - south
     - 93
     - east of the middle

Lane channels
~~~~~~~~~~~~~

Metal1 to Metal4 are blocked over the macros, so a lane channel carries its
key on the vertical layers Metal2 and Metal4. The TopMetal1 straps that cross
a 92 um channel (two or three of each net, 4 um wide) bring via stacks down
through Metal2 to Metal4 at every row, which blocks the tracks under them::

   tracks per layer      92 / 0.48                   = 191
   under supply stacks   5 x 4.5 / 0.48              = 47
   free, both layers     2 x (191 - 47)              = 288
   one key and control   246 + about 30              = 276   (96%)

A channel can therefore carry only one full key, and only just. Each slice
has one key copy for its north lanes and one for its south lanes (design
review L1), and the rule fields are laid along the macro edge in key order,
so each key bus thins out as it runs along the channel. The placer decides
where the copies sit; the congestion maps of run10 show the lane channels
overflowing only at their ends.

Frame-data bus
~~~~~~~~~~~~~~

The 288-bit bus enters on the west edge and leaves on the east edge within
the rows' height. It runs on Metal5 over the macros and is registered twice,
so the 2,990 um crossing has three cycles, less the two port budgets::

   west pin to east pin    8.00 - 3.6 - 0.25 = 4.15 ns at each port, 7.75 ns between the stages

The placer, not the floorplan, decides where the two stages sit. In the
layouts of the middle-stack arrangement it spreads them over most of the width
(run12: the first stage between x = 218 and 2,932 um, half of it east of
x = 2,227 um), which the budgets allow. Repeaters can stand only in the
channels and between the rows, so the longest unbuffered span is the 800 um
over the middle stack. Over the rows Metal5 has about
3,800 tracks, of which the supply stripes and straps take up to a quarter,
and the bus needs 288.


Clock tree
----------

The ``pkt_clk`` pin sits in the middle of the south edge. A trunk runs north
to the die center, and an H-tree of fanout-8 buffers spreads from there.
Clock gates (``pcl_clock_gate``) sit only at the last level, where each
drives up to 8 flops. The levels above the last buffer stage are routed with
double width and double spacing. The specification's limits are 3.0 ns of
insertion delay and 0.6 ns of skew over every sink, SRAM clock pins included.

With about 12,000 flops (our estimate from the pipeline widths) the tree
needs a center buffer and three more buffer levels (8^4 = 4,096 last-level
positions, about 1,500 used), then the gate level. The estimate uses the
typical Liberty delays of ``sg13g2_buf_16`` and ``sg13g2_slgcp_1``::

   trunk, pin to center       2,075 / 2                       = 1,040 um
   trunk wire, double width   R = 0.103 x 1,040 / 0.4         = 268 ohm
                              C = 0.094 fF/um x 1,040         = 0.10 pF,  0.5 RC = 13 ps
   H-tree, center to sink     at most (3,320 + 2,075) / 2     = 2,700 um
   stages                     trunk driver, 4 buffer levels, gate level
   typical                    0.15 + 4 x 0.20 + 0.22          = 1.2 ns
   slow corner, 5% derate     1.2 x 1.45 x 1.05               = 1.8 ns

That leaves about 1.2 ns below the 3.0 ns limit. The state macros get their
0.3 ns lead from a shorter branch of the last levels. ``fab_clk`` drives only
the fabric-domain flops in the south band and gets a small tree of its own.


Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch per net
   * - Metal1
     - cell rails, east-west
     - 0.44 um, every other row
   * - Metal5
     - straps in the bands and channels, stripes over the macros' supply
       pins, east-west
     - 1.6 um at 30.24 um
   * - TopMetal1
     - straps over the whole core, north-south, unbroken from edge to edge,
       the first 16 um from the core edge
     - 13 um at 40 um (65% of the layer)
   * - TopMetal2
     - strap pairs and taps, east-west
     - 10 um, 10 um apart, pairs about 60 um apart

Metal1 and Metal5 both run east-west, so the rows are fed by via stacks from
every TopMetal1 strap that crosses them. The Metal5 straps add lateral paths
and landing room for TopVia1 in the bands and channels; they do not cross the
macros (run19).

Over a macro, Metal5 stripes lie on a subset of its Metal4 supply pins
(every fourth ``VDD!`` and ``VSS!`` pin, 17 a net on a single-port macro) and
are joined to them by Via4 cuts along their length. TopMetal1 straps cross the
stripes. A stripe over a ``VDD!`` pin also joins the ``VDDARRAY!`` pin in the
same track, and ``VDDARRAY!`` is connected to VDD. A TopMetal1 VDD strap lies
over the band of short ``VDD!`` pins along each macro's pin edge. The stripes
block about 270 of the 1,870 Metal5 tracks over a macro, which leaves the
rest for the buses.

Supply enters at five taps per rail on TopMetal2, on the outermost strap
pairs. Three are on the north edge at W/6, W/2 and 5W/6 and two on the south
edge at W/3 and 2W/3, with the VDD and VSS taps side by side. Each tap sits on
a 10 um strap, which carries the current of a south tap in both directions
within the half limit (see Electromigration). The taps are the power sources
for sign-off.

On the north edge the outermost pair is widened, VDD to 30 um southward and
VSS to 28.5 um, from 6 um above VDD up to 5 um short of the die edge; on the
south edge VDD to 15.3 um and VSS to 30 um (run19). TopMetal2 wider than
30 um would need slits (Slt.c.TM2, which marked run14's 34.48 um strap). At 10 um
the pair's voltage fell away from each north tap so steeply (about 1.6 mV over
500 um) that the Metal1 rails of the top rows, which lie beside it, carried
part of the edge's east-west current through the via stacks next to the tap,
up to 1.6 times the derated via limit. The tap points themselves stay where
they are. TopMetal2 lines wider than 5 um must keep 5 um to a neighbor where
they run side by side for over 50 um (the kit's TM2.bR). This applies to
every strap here: the strap pairs keep 10 um, and the widened north pair keeps
6 um between its straps and to the next strap south.

A row stack holds ten cuts on each of Via1 to Via4, 4 um along the rail
under the middle of its 8 um strap, so that it blocks no more Metal2 and
Metal4 tracks than under the 4 um straps of the first pass. Each TopMetal1
strap runs unbroken from the south band over the macros to the north band:
where a strap over a macro stopped short of the band's strap, the bands' rails
carried the band straps' current into the straps over the channels (run10).
The rows are left out of a 200 x 80 um box at each south tap, so that the
tap's current spreads in TopMetal2 and TopMetal1 before a stack takes it.
For the same reason the tap straps have no TopVia2 within 60 um of a south
tap and single TopVia2 cuts out to 120 um, and single cuts within 100 um of a
north tap; no SRAM rail is joined to the grid within 200 x 200 um of a tap
where the rail has another array outside that box; and over each landscape
macro the Metal5 straps take their current from TopMetal1 only within 250 um
of the macro's middle. Stacks with more than ten cuts (see Electromigration):
30 cuts a level in the top 160 um of the core within 260 um of a north tap
and within 100 um beyond a south tap's box (1,439 in run19, set with the
grid), and, once the tree is built, 20 cuts where the cells on a stack's
rails, each at the power that 95% of its kind stay under at the peak, would
draw more than 0.9 of its limit, 30 over 1.8 (2,437 and 286 in run19). A
30-cut stack is 12 um long under its 13 um strap and blocks about 20 more
vertical Metal2 and Metal4 tracks than a ten-cut one, only where it stands.

Power estimate
~~~~~~~~~~~~~~

Peak power comes from the sustained workload: the last phase of the workload
run sends 4,000 back-to-back minimum frames that walk both node levels of
both slices and hit a rule, and prints the window in which every one of the
17 stages holds a header (``FIGURE peak_from_ns`` and ``peak_to_ns``, 3,984
cycles). Sign-off's power check reads the activity of that window only. In
it every single-port table is read each cycle, both state tables are written
each cycle, and the frame-data inputs toggle at half the clock rate. The SRAM
energies are from the typical Liberty:

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - Estimate
     - Measured (run14 / run19)
   * - SRAMs
     - 21 reads x 68.9 pJ, plus (2 x 36.0 + 2 x 42.3) pJ, at 125 MHz
     - 0.200 W
     - 0.201 / 0.201 W
   * - clock tree and gates
     - about 10,500 flops
     - 0.07 W
     - 0.024 / 0.023 W
   * - registers
     -
     - with the logic
     - 0.088 / 0.088 W
   * - logic and long wires
     -
     - 0.04 to 0.08 W
     - 0.023 / 0.023 W
   * - peak
     -
     - 0.30 to 0.35 W
     - 0.336 / 0.335 W
   * - whole workload run
     - mostly table loading
     -
     - 0.144 / 0.143 W

Leakage is 0.023 mW (run14) and 0.022 mW (run19) at the typical corner and 0.12 mW at the slow one.
The SRAM figure matches the Liberty to within 0.3%, since each single-port
macro draws 8.62 to 8.64 mW, one read a cycle. The figures above are at the
typical corner, which is what sign-off's IR and EM checks use. The limits
apply at 1.25 times peak, and that factor covers the top of the supply range:
switching power grows with the square of the supply, (1.32 / 1.2)^2 = 1.21,
and the window reads 415.8 mW at the fast corner, 1.24 times typical. The
temperature of the 15-year, 125 C junction profile changes almost nothing,
since leakage is a tenth of a milliwatt even at 125 C, and the slow corner,
which has that temperature, has the lowest supply and the least current.

At 1.25 times peak each rail carries about 0.35 A, 70 mA a tap.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 2% per rail at 1.25 times peak power. Sign-off
reads the drop at peak power itself, so its bar is 2% / 1.25 = 1.6%, which is
19.2 mV at 1.2 V. For the estimate we treat the top straps as sheets. Current
flows north and south only in TopMetal1, and east and west mainly in
TopMetal2::

   TopMetal1, per net        0.021 x 40 / 4    = 0.21 ohm/sq
   TopMetal2, per net        0.0145 x 60 / 10  = 0.087 ohm/sq
   effective sheet           sqrt(0.21 x 0.087) = 0.135 ohm/sq
   load at peak              0.29 A / 6.89 mm2  = 0.042 A/mm2

A south tap feeds about a quarter of the die (0.073 A at peak). Taking it as
a source of about 20 um radius feeding a half disc of 1 mm radius with a
uniform load::

   V = I x R / pi x (ln(1,000 / 20) - 0.5) = 0.073 x 0.135 / 3.14 x 3.4 = 11 mV

The north taps share more current among three and drop less. The rails and
via stacks below TopMetal1 add well under 1 mV. The estimate of 11 mV is
about 60% of the 19.2 mV bar. Sign-off read 0.47% (5.6 mV) on each rail at the
sustained peak of 336 mW on run14, with 8 um TopMetal1 straps, and 0.40%
(4.8 mV) on each rail at 335 mW on run19, with 13 um ones.

Electromigration
~~~~~~~~~~~~~~~~

Every supply wire and via must stay under half the LEF ``DCCURRENTDENSITY``
at 1.25 times peak power. For routing layers the LEF value is per um of
width. For cut layers it is per um2 of cut area, which makes the small cuts
the binding ones::

   Via1 to Via4   0.4 mA/um2 x 0.19 x 0.19 um / 2  = 0.0072 mA a cut
   TopVia1        1.4 mA/um2 x 0.42 x 0.42 um / 2  = 0.12 mA a cut
   TopVia2        10 mA/um2 x 0.9 x 0.9 um / 2     = 4.05 mA a cut

.. list-table:: Cuts and widths per rail at 1.25 x peak
   :header-rows: 1

   * - Element
     - Half limit
     - Current
     - Needed
     - Planned
   * - TopVia2
     - 4.05 mA a cut
     - 0.37 A on the die, 91 mA at a south tap
     - 90 cuts, 23 at the tap
     - 10 cuts at each TopMetal1 crossing
   * - TopVia1
     - 0.12 mA a cut
     - 0.37 A
     - 2,950 cuts
     - 4 in each row stack (on a Metal5 pad of at least 0.62 um), 8 at each
       Metal5 strap crossing
   * - Via4 at a single-port macro
     - 0.0072 mA a cut
     - 68.9 pJ x 125 MHz x 1.25 / 1.2 V = 9.0 mA
     - 1,240 cuts
     - about 2,400 along each stripe
   * - Via4 at a two-port macro
     - 0.0072 mA a cut
     - 78.3 pJ x 125 MHz x 1.25 / 1.2 V = 10.2 mA
     - 1,410 cuts
     - about 2,700 along each stripe
   * - Via1 to Via4 in row stacks
     - 0.0072 mA a cut
     - 0.12 to 0.16 A for the cells
     - 15,900 to 21,600 cuts
     - 10 a stack, about 9,700 stacks; 20 or 30 where the load or a tap asks
       (4,162 stacks in run19)
   * - TopMetal2 tap strap
     - 8 mA/um
     - 45 mA each way from a south tap
     - 5.7 um
     - 10 um
   * - TopMetal1 strap
     - 7.5 mA/um
     - about 4 mA on average
     - 0.6 um
     - 13 um
   * - Metal1 rail
     - 0.5 mA/um
     - a few uA per 20 um segment
     - 0.01 um
     - 0.44 um (0.22 mA)

The project's own script checks every segment against the half limit, using
the per-segment currents from sign-off's grid analysis scaled by 1.25. It
judges every layer that carries supply shapes, Metal1 to TopMetal2 and Via1 to
TopVia2, and fails when a layer or a via array has no current to judge.

run14's grid did not meet this (runs/run11_closure.rst): 2.39 times the half
limit at the lane macros' Via4 arrays facing the taps and at the row stacks
under the north taps. The grid analysis joins all shapes of a supply pin
through its instance without resistance, so a macro carries grid current
through itself wherever the grid's voltage varies over it, and a cell's pin
fingers carry part of its rail's current. run19's grid (the tap region above,
13 um TopMetal1, stacks sized by load) meets the limit on every layer, at
0.996 at worst, with nine elements over 0.9 (doc/supply_em.rst,
runs/run15_grid.rst). The check bounds a cell pin finger's current by its
cell's own; the macros' arrays are judged at the analysis' current.


Scan
----

The design has 16 scan chains, balanced to within 5%. With about 12,000 flops
that is about 750 flops per chain, so one load takes 750 x 50 ns = 37.5 us at
the 20 MHz shift clock. Fifteen chains hold packet-domain flops. The sixteenth
holds packet-domain flops first and the fabric-domain flops at its end,
behind a lockup latch, because the two trees are not balanced against each
other. We stitch each synchronizer's first stage directly into its second
stage and never end a chain on it, so that the first stage drives nothing but
the second flop and resolves as fast as it can. Clock gates take ``scan_en``
on their test enable, and ``test_mode`` bypasses the reset synchronizers. The
macros are not in the chains, since the BIST covers them.


One-slice derivative
--------------------

The derivative pcl-s1 is the same RTL with one search slice, for a switch
that needs at most 2,048 rules. The design description
``designs/pcl-s1.json`` sets the define ``PCL_NUM_SLICES=1`` for the RTL and
the testbench alike, since the testbench overrides no parameter; without the
define both build two slices, so pcl is unchanged. Throughput, latency, the
clocks, the port budgets and every other target of the specification are
those of pcl. The flow is the same, driven by ``BLOCK=pcl-s1``
(``flow/pcl-s1.mk``), and its floorplan script counts the slices and finds
every macro by name.

.. list-table:: What differs from pcl
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - pcl
     - pcl-s1
   * - search slices, rule capacity
     - 2, 4,096 rules
     - 1, 2,048 rules
   * - SRAM macros
     - 23 (21 single-port, 2 two-port)
     - 13 (11 single-port, 2 two-port)
   * - synthesized cells (registers)
     - 28,874 (10,456)
     - 20,519 (6,925)
   * - cell area at the floorplan
     - 693,558 um2
     - 470,781 um2
   * - die
     - 2,992.80 x 1,870.26 um (5.597 mm2)
     - 2,316.96 x 1,447.74 um (3.354 mm2)

The trial synthesis gave 20,519 cells, 2.6% over the estimate of about
20,000 that set the cell ceiling of 40,000.

Outline
~~~~~~~

The outline follows the same rule as pcl's, 62% utilization outside the
macros and their 8 um halos. pcl's cells grew from 693,558 um2 in the
synthesized netlist to 1,017,891 um2 in the routed layout (scan flops, the
tree, repairs, hold cells and decap), a factor of 1.47, and we take the same
factor here::

   routed cells                      470,781 x 1.47          = 0.692 mm2
   rows outside macros and halos     0.692 / 0.62            = 1.116 mm2
   macros with halos                 11 x 800.48 x 207.34
                                     + 2 x 701.49 x 235.77   = 2.156 mm2
   core margins and tap boxes                                  about 0.08 mm2
   die, at 1.6:1                                               3.354 mm2

The die is 2,316.96 x 1,447.74 um. The first full pass was built on
3.301 mm2, the least die that holds the arrangement's height, which leaves
only 1.064 mm2 of rows, and its routed cells (690,559 um2) filled them to
64.9%, at the top of the band (design review D1). On 3.354 mm2 the routed
layout fills 61.7%. The extra 11 um of height went to the row channel and
the extra 19 um of width to the two outer lane channels.

Floorplan
~~~~~~~~~

The die is too low for pcl's two portrait rows (2 x 784.48 um) and too
narrow for lane columns on both sides of a landscape stack. The eight rule
banks therefore stand portrait in one row on the south band, and the four
other macros lie landscape in two rows above them. The rows of landscape
macros are split in the middle, which leaves one central channel from the
header band down to the lanes.

.. list-table:: Lane row, from the west (40 to 825 um from the south edge)
   :header-rows: 1

   * - x (um)
     - Column or channel
     - Contents
   * - 18 to 210
     - W1
     - lane 0 low bank, facing east
   * - 210 to 311
     - chA, 101 um
     - lane 0, frame-data stages
   * - 311 to 502
     - W2
     - lane 0 high bank, facing west
   * - 511 to 702
     - W3
     - lane 1 low bank
   * - 702 to 794
     - chB, 92 um
     - lane 1
   * - 794 to 986
     - W4
     - lane 1 high bank
   * - 986 to 1,063
     - V1, 77 um
     - profile table pins, verdict and test paths to the south band
   * - 1,063 to 1,254
     - profile table, facing west
     -
   * - 1,254 to 2,299
     - V2 (77 um), E4 to E1
     - mirror image of V1 to W1 for lanes 2 and 3

.. list-table:: Rows above the lanes
   :header-rows: 1

   * - y (um)
     - Row or channel
     - Contents
   * - 825 to 940
     - row channel, 115 um
     - policer logic, lane results, the key's run to the lane channels
   * - 940 to 1,159
     - state row
     - commit state table at the west edge and peak state table at the
       east edge, facing south, 910 um apart
   * - 1,159 to 1,176
     - two halos
     - back to back
   * - 1,176 to 1,367
     - node row
     - level-1 table at the west edge and level-2 table at the east edge,
       facing north, 712 um apart
   * - 1,367 to 1,448
     - header band, 81 um
     - header register, extractor, head of the node stages

The header band holds the header register and the extractor, and the node
tables face it. It has about 60 um of rows, some 136,000 um2, which the
node stages cannot share with the rest at 62% (design review D2), so the
root cut and both node stages spread from the band into the upper part of
the central channel, between the node tables; in the layouts the slice's
registers lie between x = 863 and 1,412 um and y = 854 and 1,289 um. The key
leaves the band through the central channel, 712 um wide between the node
tables and 910 um between the state tables, and runs east and west in the
row channel to the tops of the four lane channels. The state tables face
the row channel, where the lanes' results arrive, and the profile table's
pins face V1 next to it.

Four arrangements were judged at placement (runs/s1_01_arrangements.rst):

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Overflow at placement (tracks)
   * - A, both landscape rows centred and side by side, states facing north
       and node tables facing south across an 80 um pin channel, 50 um row
       channel
     - 26,227
   * - B, as A with the states facing south and the node tables facing north,
       back to back, 80 um row channel
     - 40,706
   * - C, both rows split, each macro at its edge of the die, 80 um row
       channel
     - 8,866
   * - D, as C with a 104 um row channel and an 80 um header band
     - 2,536

In A and B every path between the header band and the lane row had to go
round the rows' ends, 450 um from the middle, and the router took the
vertical demand straight across the macros. C opens the middle and D gives
the key more room on its way to lanes 0 and 3. D is the floorplan, on the
larger die of the second pass (1,103 tracks at placement).

Pins
~~~~

The pins keep pcl's sides and order. The 533 header pins spread over
2,237 um of the north edge, about 4.2 um apart, each snapped to the 0.48 um
grid of Metal2. The 288 ``fd_in`` pins on the west edge and the 288 ``fd_out``
pins on the east edge stand within the lane row's height, from 60 to 805 um,
about 2.6 um apart, each snapped to the 0.42 um grid of Metal3. The bus
crosses the die on Metal5 over the lane row, whose 1,868 east-west tracks
the supply takes up to a quarter of, and the placer puts its two stages in
the western lane channels. The verdict, test, clock and AHB pins sit on the
south edge at pcl's distances from the middle, so the verdict pins lie under
W3 and W4, the test pins under V1 and ``pkt_clk`` under the profile table.
The verdict pins between x = 672 and 758 um stand under the west south
tap's row-free box, so their wires run to rows beside it (design review
D10).

Key wiring
~~~~~~~~~~

Each lane channel serves one lane and carries one key, which pcl's channels
held at 96% of their tracks. A 92 um channel has 191 tracks on each of
Metal2 and Metal4. The key (256 wires), the write data that both banks
share (64), the addresses and the lane result come to about 350 of them,
90 to 93%, before the supply stacks (design review D3). chA and chA' also
hold the frame-data stages, so they are 101 um wide.

Lanes 1 and 2 take the key from the foot of the central channel, lanes 0
and 3 about 480 um further out along the row channel. Under the commit table
that channel also carries the table's own read data, write-back and
addresses, about 370 to 400 wires in all. A wire over a state table cannot
turn down into a lane channel, so that traffic stays in the row channel,
whose 99 um of rows give about 270 tracks on each of Metal3 and Metal5
(design review D4). The row channel was widened from 104 to 115 um for the
second pass, and the global route after the tree ends with every gcell edge
within its free tracks.

Grid and taps
~~~~~~~~~~~~~

The grid is pcl's, placed by ``flow/grid.tcl`` from the die's size, with
three differences that the EM analysis of the routed layouts asked for
(runs/s1_02_first_pass.rst). The north taps are at W/6, W/2 and 5W/6 (386,
1,158 and 1,931 um), where two of them stand 46 um above the node tables'
pin edges. pcl's rule that leaves a macro's rails unjoined within 200 x 200 um
of a tap pushed each of these taps' current into the node table's arrays just
outside the box (1.42 of the limit), so pcl-s1 joins every rail. At W/3 and
2W/3 a south tap stood 22 um from a lane bank's pin edge, whose short supply
pins took its current (1.23), so the south taps stand at the lane row's two
back-to-back seams nearest those points, at 506.55 and 1,810.23 um, where
only the banks' backs face them (``flow/tap_places.tcl``); their row-free
boxes lie at the feet of W2, W3, E2 and E3. The TopMetal1 straps are 13.5 um
wide, 67.5% of the layer against 65% in pcl and the kit's 70%, which took the
last lane-bank hookup from 0.917 to 0.885 of the limit.

Peak power is expected at about 0.20 W: pcl's run20 gave 335 mW, of which
201 mW in 23 macros, 88 mW in 10,456 registers, 23 mW of clock and 23 mW of
logic; with 13 macros, 6,925 registers and 71% of the cells that is
114 + 58 + 15 + 16 = 203 mW. At 1.25 times that, each rail carries 212 mA,
42 mA a tap against 70 mA in pcl, so the tap straps and the TopMetal2 and
TopMetal1 straps carry less than pcl's, where they stayed under 0.41 of the
limit. The power density is about 61 mW/mm2 against 60 in pcl and the taps
are nearer each point, so the static drop should stay near pcl's 0.40%,
against 1.6% at peak power. Each macro draws what it draws in pcl, so the
macro hookups, which reached 0.997 of the EM limit next to pcl's south taps,
do not gain from the lower total (design review D5). The aim is 0.9 at
every supply element. On run s1d sign-off measured 202.0 mW, a static drop
of 0.31% on VDD and 0.20% on VSS, and the own EM check 0.885 at worst, a lane
bank's hookup 80 um from the west south tap. On run s1g, the layout of release
1.5, it measured 202.9 mW, a static drop of 0.28% on VDD and 0.21% on VSS,
and the own EM check 0.916, a ten-cut row stack in
the lane channel between lane 1's two rule banks, so the aim is missed
there by 0.016. On s1h, the layout of release 1.6, it measured 203.3 mW, a
static drop of 0.27% on VDD and 0.22% on VSS, and the own EM check 0.906, a
row stack at (1066.08, 839.16).

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The tree has 6,846 ``pkt_clk`` sinks against 10,397 in pcl (the flow's count,
flops and SRAM clock pins), on a die 0.77 times as wide, so its insertion
delay is lower: 1.46 to 1.91 ns at the slow corner on run s1g, with 0.455 ns
of skew (s1d: 1.28 to 1.72 ns, 0.439 ns; pcl: 1.95 to 2.38 ns, 0.430 ns). On s1g it leaves 891 leaf nets that drive
only clock pins, 804 of them at the fanout limit of 8, so a later change
finds 190 free places on existing leaves (s1d by the same count: 899, 770
and 246). The RTL, its pipeline and the fixed latency of 17
cycles are pcl's, and no stage is added. The level-1 and level-2 tables lie
712 um apart at opposite ends of the node row, so the cut from a level-1
word to the level-2 address crosses the central channel in its cycle, up to
about 1.8 mm of wire and the cut's mux levels, about 4 ns of the 7.75 ns
(design review D6). The two state tables stand 910 um apart, and the policer
loop couples the buckets in one cycle (the commit bucket spends only if the
peak bucket does), so the loop logic of both buckets must sit together
between them. The state tables' read data is registered at the macros and
the loop inputs come one stage later, so the distance falls on
register-to-register paths; the write-back at edge 16 runs from the loop to
both tables.

The profile register ``s12_profile`` selects the burst fields for both
buckets, whose stage-13 registers gather at the two ends of the row channel,
about 1,460 um apart. Placed freely it went next to the committed bucket and
left the peak bucket's path with 43 ps on s1d, so the flow holds it in a box
of the row channel above the profile table, about 730 um from each bucket.
The routed ECO repairs pcl-s1 to 0.15 ns, the margin of 0.1 ns plus what its
own rerouting cost s1d. On s1g sign-off reads +0.163 ns of setup and
+0.093 ns of hold (runs, pcl-s1: margin on the policer path), and on s1h,
release 1.6's layout, +0.116 ns and +0.082 ns.

Verification
------------

The reference model is a linear search of the flat rule list plus the
two-rate three-color policer, with a small cut-tree builder that turns a rule
list into table images for the tests. The self-checking testbench is written
from the interface specification alone and runs in both simulators. It has
twelve runs that sign-off repeats: workload, random, overlap, policer, tables,
ahb, reset_pkt, reset_fab, reset_both, bist, l4 and fill. Two directed runs
stand beside them in ``tb/run.sh`` and CI, since sign-off takes twelve runs
at most and the second alone needs 25 s: root9, a 9-bit root cut that reaches
level-1 words 256 to 511, and wrap, policer traffic across the 16-bit
timestamp's wrap at 2^22 cycles. The l4 run also loads the root9 case after
its own, so that sign-off's runs reach the 9-bit cut too (runs/mutant_draws.rst).
``SLICES=1 bash tb/run.sh`` builds both testbenches with one search slice and
runs the same fifteen runs on the cases in ``tests/cases/one_slice``, which
``tests/gen_cases.py --slices 1`` writes. Every run prints its latency in cycles, and
the workload run also prints the throughput and gives the activity for power. Mutants are run from the first landing whose testbench
passes, and coverage from RTL freeze on.

A counter reaches bit 24 only after 2^24 events (about 134 ms of simulated
time), so the counters have a bench top of their own, ``pcl_tb_counters``,
with the run carries in ``tb/run.sh``. It deposits each
counter a few events short of a carry into bit 8, 16 or 24 or of the wrap at
2^32, sends headers of all four colors and reads every counter over AHB before
and after. The deposit writes ``low``, ``high`` and ``low_full`` of
``pcl_counter`` together, since ``low_full`` runs one edge ahead of the lower
half. It is a backdoor by hierarchical name that only this testbench uses, so
carries runs on the RTL alone. Sign-off cannot take it as an extra bench either,
because its mutant check simulates a flattened copy of the RTL that has lost the
instance names, and the bench does not build there.


Open points
-----------

The following figures are estimates that no run has produced yet:

- the synthesized cell area and the flop count (12,000), which set the
  outline, the scan chain length and the clock power. If the logic estimate
  of 1.7 mm2 turns out to be synthesized area, the outline rule asks for
  7.1 mm2, which is over the limit.
- the SRAM read margins, which rest on the Liberty tables and an assumed
  0.05 ns of wire, until placed and routed timing
- the delays of the two-stage refill product and the parallel bucket loop,
  until placed timing of stages 13 to 15
- clock insertion delay (1.8 ns at the slow corner) and the 0.3 ns early
  clock of the state macros, until the first tree
- the lane-channel track count and the Metal5 tracks for the frame-data
  bus, until global routing of the first placement
- the logic power (0.11 to 0.15 W), until the workload run gives activity
- the static drop of 11 mV and all cut counts, until sign-off's grid
  analysis
- the current that spreads from the stripe-fed Metal4 pins to the other
  supply pins inside a macro, which the macro LEF does not describe
- the number of hold delay cells at the macro inputs (up to about 1,700)
