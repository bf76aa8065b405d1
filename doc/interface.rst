Cressida-PCL interface specification
====================================

Cressida-PCL takes one Ethernet header per packet clock cycle, finds the
highest-priority rule that matches it, meters the packet against that rule's
two-rate three-color policer and returns a verdict exactly 17 cycles later.
Software loads the rule tables, the policer profiles and a few registers over
an AHB-Lite slave on the fabric clock. This document gives everything that is
seen at the ports and registers, in enough detail to verify the block from it.
The internal pipeline, floorplan and budgets are in the plan (doc/plan.rst).

Ports
-----

All ports are synchronous to the clock named in the table, except the two
resets and the test straps, which are described below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``pkt_clk``
     - in
     - 1
     - 
     - packet clock, 125 MHz
   * - ``pkt_rst_n``
     - in
     - 1
     - async
     - packet-domain reset, active low
   * - ``fab_clk``
     - in
     - 1
     - 
     - fabric clock, 80 MHz, asynchronous to ``pkt_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - fab
     - AHB system reset (HRESETn), active low
   * - ``hdr_valid``
     - in
     - 1
     - pkt
     - a header is offered
   * - ``hdr_ready``
     - out
     - 1
     - pkt
     - the block takes a header at this edge
   * - ``hdr_data``
     - in
     - 512
     - pkt
     - first 64 bytes of the frame, byte *i* in ``hdr_data[8i+7:8i]``
   * - ``hdr_port``
     - in
     - 5
     - pkt
     - ingress port
   * - ``hdr_len``
     - in
     - 14
     - pkt
     - frame length in bytes
   * - ``vd_valid``
     - out
     - 1
     - pkt
     - one cycle per accepted header
   * - ``vd_hit``
     - out
     - 1
     - pkt
     - a rule matched and the classifier is enabled
   * - ``vd_rule``
     - out
     - 12
     - pkt
     - global number of the matching rule
   * - ``vd_tag``
     - out
     - 8
     - pkt
     - tag from the rule's profile, or the default tag
   * - ``vd_action``
     - out
     - 2
     - pkt
     - action for the packet's color, or the default action
   * - ``vd_color``
     - out
     - 2
     - pkt
     - 0 green, 1 yellow, 2 red, 3 not metered
   * - ``fd_in``
     - in
     - 288
     - pkt
     - frame-data bus from the west
   * - ``fd_out``
     - out
     - 288
     - pkt
     - frame-data bus to the east, ``fd_in`` two cycles later
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 
     - fab
     - AHB-Lite slave (``haddr`` 17 bits, ``hwdata`` and ``hrdata`` 32 bits)
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 
     - 16
     - 
     - 16 scan chains, defined only in scan modes
   * - ``mbist_en``
     - in
     - 1
     - strap
     - run the memory BIST after the packet-domain reset
   * - ``mbist_done``
     - out
     - 1
     - pkt
     - BIST has finished
   * - ``mbist_fail``
     - out
     - 1
     - pkt
     - BIST found a fault in at least one memory

The header link
---------------

A header is accepted at a rising edge of ``pkt_clk`` at which ``hdr_valid``
and ``hdr_ready`` are both high. ``hdr_ready`` comes from a register. It is
high in normal operation and low:

- while the packet domain is in reset, and for the post-reset sweep (512
  cycles plus a few) that follows;
- while ``mbist_en`` is high;
- for exactly one cycle for each table commit and each tree switch
  (a table-write slot). A commit or SWITCH that gets ERROR takes no slot;
- for one cycle after 4,095 consecutive cycles without a refresh slot, so
  that the policer state keeps its timestamps valid (see Policer).

The sender may hold ``hdr_valid`` high or drop it at any time; nothing is
taken while ``hdr_ready`` is low. With ``hdr_valid`` held high the block takes
4,095 headers in every 4,096 cycles, which is 124.97 Mpps at 125 MHz.

Latency
~~~~~~~

Every accepted header gets exactly one verdict, in acceptance order. If a
header is accepted at edge *n*, ``vd_valid`` and the other ``vd_*`` outputs
are driven high (loaded) at edge *n* + 16 and the receiver samples them at edge
*n* + 17. The latency, counted from the accepting edge to the sampling edge,
is therefore 17 cycles and never varies. Table-write, refresh, sweep and BIST
slots produce no verdict. While ``vd_valid`` is low, ``vd_hit``,
``vd_rule``, ``vd_tag``, ``vd_action`` and ``vd_color`` are zero.

Header layout and the key
-------------------------

Byte *i* of the frame is ``hdr_data[8i+7:8i]``; byte 0 is the first byte of
the destination MAC. Multi-byte fields are in network order, so byte 0 is the
most significant byte of the destination MAC. The parser fills bytes at and
beyond ``hdr_len`` with zeros; the block uses them as given, except for the L4
ports (below).

The extractor builds a 256-bit key:

.. list-table::
   :header-rows: 1

   * - Key bits
     - Field
     - Source
   * - 47:0
     - destination MAC
     - bytes 0 to 5
   * - 95:48
     - source MAC
     - bytes 6 to 11
   * - 107:96
     - outer VID
     - TCI[11:0] of the first tag, else 0
   * - 110:108
     - outer PCP
     - TCI[15:13] of the first tag, else 0
   * - 126:111
     - EtherType
     - after up to two tags
   * - 158:127
     - IPv4 source address
     - 0 unless IPv4
   * - 190:159
     - IPv4 destination address
     - 0 unless IPv4
   * - 198:191
     - IPv4 protocol
     - 0 unless IPv4
   * - 204:199
     - DSCP
     - TOS[7:2], 0 unless IPv4
   * - 220:205
     - L4 source port
     - 0 unless L4 valid
   * - 236:221
     - L4 destination port
     - 0 unless L4 valid
   * - 241:237
     - ingress port
     - ``hdr_port``
   * - 242
     - VLAN present
     - 
   * - 243
     - IPv4
     - 
   * - 244
     - L4 valid
     - 
   * - 245
     - fragment
     - IPv4 and (MF set or fragment offset not 0)
   * - 255:246
     - zero
     - 

Tags. The 16 bits at bytes 12 and 13 are the first type field. If it is
0x8100 or 0x88A8, a tag is present: its TCI is bytes 14 and 15, and bytes 16
and 17 are the next type field. If that is 0x8100 or 0x88A8 too, the second tag
is skipped and the EtherType is bytes 20 and 21. The L3 offset is therefore 14,
18 or 22, and the EtherType is the type field in the two bytes just before it. A third
tag is not skipped, so such a frame has EtherType 0x8100 or 0x88A8 and is not
IPv4.

IPv4. The frame is IPv4 when the EtherType is 0x0800, the version nibble
(high nibble of byte L3) is 4 and the IHL (low nibble) is 5 or more. Then the
DSCP is byte L3+1 bits 7:2, the flags and fragment offset are bytes L3+6 and
L3+7 (MF is bit 5 of byte L3+6, the offset is the low 13 bits), the protocol is
byte L3+9, the source address bytes L3+12 to L3+15 and the destination address
bytes L3+16 to L3+19.

L4 ports. L4 is valid when the frame is IPv4, the protocol is 6 (TCP), 17 (UDP)
or 132 (SCTP), the fragment offset is 0, and the four port bytes lie inside the
first min(64, ``hdr_len``) bytes: with L4 = L3 + 4 x IHL, L4 + 4 <= min(64,
``hdr_len``). The source port is bytes L4 and L4+1, the destination port bytes
L4+2 and L4+3. ICMP, later fragments and short frames therefore have L4 valid
clear and both ports zero.

Rules
-----

The flat rule list is a priority list: rule 0 first, and the first rule that
matches wins. The reference model is a linear search of this list. Each rule
is 128 bits, stored as a low word (bits 63:0) and a high word (bits 127:64).
Bits 1:0 give its format:

.. list-table::
   :header-rows: 1

   * - Format
     - Meaning
   * - 0
     - empty, never matches
   * - 1
     - IPv4, port range on the destination port
   * - 2
     - IPv4, port range on the source port
   * - 3
     - L2

Fields common to all formats: bits 12:2 are the local rule number (0 to
2,047) and bits 21:13 the profile (policer) index.

IPv4 formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 54:22
     - source prefix, marker-bit coded
   * - 87:55
     - destination prefix, marker-bit coded
   * - 95:88
     - protocol, 0 means any
   * - 111:96
     - port range low
   * - 127:112
     - port range high

A prefix of length *L* (0 to 32) on address *a* is coded in 33 bits as
``((a >> (32 - L)) * 2 + 1) << (32 - L)``: the prefix bits, a marker 1, then
zeros. An address matches when it equals the code in every bit above the
lowest set bit, comparing the address shifted left by one. So 0x1_0000_0000
(length 0) matches every address. A code of zero has no marker and also
matches every address.

An IPv4 rule matches when the key's IPv4 flag is set, both prefixes match, the
protocol is 0 or equals the key's protocol, and the port range matches. The
range 0 to 65535 means any port and matches whatever the L4 valid flag is.
Any other range matches only when L4 valid is set and low <= port <= high, on
the destination port for format 1 and on the source port for format 2. A
range with low > high never matches.

L2 format
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 69:22
     - MAC
   * - 70
     - MAC select: 0 destination, 1 source
   * - 76:71
     - MAC prefix length, 0 to 48 (more reads as 48)
   * - 88:77
     - VID
   * - 89
     - VID any
   * - 92:90
     - PCP
   * - 93
     - PCP any
   * - 109:94
     - EtherType
   * - 110
     - EtherType any
   * - 116:111
     - DSCP
   * - 117
     - DSCP any
   * - 122:118
     - ingress port
   * - 123
     - ingress port any
   * - 124
     - VLAN present
   * - 125
     - VLAN present any
   * - 127:126
     - zero, ignored

An L2 rule matches when the top *L* bits of the selected key MAC equal the top
*L* bits of the rule's MAC (with *L* the prefix length), and each of VID, PCP,
EtherType, DSCP, ingress port and VLAN present either has its any bit set or
equals the key's field. The key's VID, PCP and DSCP are zero where the frame
has no tag or is not IPv4, so a rule can ask for them to be zero.

Cut trees
---------

Rules are spread over ``NUM_SLICES`` search slices (2 in pcl, 1 in the
derivative pcl-s1). A split point B (register SPLIT) divides the list: slice 0 holds rules 0 to B-1 as
local numbers 0 to B-1, slice 1 holds rules B and up as local numbers from 0.
With one slice, slice 0 holds the whole list and B is not used.

Each slice searches a cut tree of at most three levels. A node cuts a field
of contiguous key bits: ``cut = (key >> offset) & (2**width - 1)``, where key
bits above 255 read 0. The root descriptor is a register (ROOT0, ROOT1); the
level-1 and level-2 nodes are 64-bit words in two 512-entry tables. Root,
level-1 and level-2 descriptors share one layout:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - type: 0 empty, 1 inner, 2 leaf, 3 reads as empty
   * - 9:2
     - cut offset
   * - 13:10
     - cut width, 0 to 9 at the root and 0 to 8 in the tables (more reads as the maximum)
   * - 22:14
     - child base
   * - 63:23
     - zero, ignored (the root register has bits 31:23)

The child index is ``(base + cut) mod 512``. A leaf gives the rule row at
its child index. An inner root gives the level-1
entry, an inner level-1 node the level-2 entry. A leaf at any level gives the
rule row and ends the walk; a level-2 node that is inner reads as empty. An
empty node at any level means that the slice has no match.

A rule row holds four rules, one per lane (512 rows x 4 lanes, so 2,048 rule
slots per slice). Every non-empty rule in the row is compared with the key, and
the slice reports the matching rule with the lowest local number. The slice
result of the whole block is slice 0's match if it has one, else slice 1's, and
the global rule number is the local number, plus B if slice 1 matched
(modulo 4,096).

The table builder must respect these limits, which the reference model checks:
at most 2,048 local rule numbers per slice, at most four rules in a leaf's row,
a rule copied into every leaf whose key space it overlaps, one row per leaf,
the root cut at most 9 bits, node cuts at most 8 bits, and the rule number in
each stored rule equal to its position in the flat list less the slice's start.
The lookup returns the right rule whenever every rule of the slice that can
match a key lies in the row that the key's walk reaches.

Policer
-------

The block has 512 two-rate three-color policers (color-blind, in the manner of
the two-rate three-color marker). Each has a profile word and two buckets, the
committed bucket Tc and the peak bucket Tp. A header that matches a rule while
the classifier is enabled is metered by the rule's policer; other headers are
not metered and leave the policer state alone.

Number formats
~~~~~~~~~~~~~~

Time is counted in ticks of 64 ``pkt_clk`` cycles (512 ns). A bucket holds 24
bits in units of 1/256 byte, so 0 to 65,535.996 bytes. A rate is a mantissa *m*
(8 bits) and an exponent *e* (4 bits), worth m x 2^e bucket units per tick, so
the step is 1/256 byte per tick (about 61 kb/s) and the largest rate far
exceeds line rate. A burst size is *m* and *e* too, worth min(m x 2^(e+8),
2^24 - 1) bucket units (m x 2^e bytes, at most 65,535.996). The packet length
is ``hdr_len`` x 256 units.

Profile word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0, 11:8
     - committed rate CIR, mantissa and exponent
   * - 19:12, 23:20
     - peak rate PIR, mantissa and exponent
   * - 31:24, 35:32
     - committed burst CBS, mantissa and exponent
   * - 43:36, 47:44
     - peak burst PBS, mantissa and exponent
   * - 55:48
     - tag
   * - 57:56
     - action for green
   * - 59:58
     - action for yellow
   * - 61:60
     - action for red
   * - 63:62
     - zero, ignored

The action codes are passed through; the switch defines them (0 forward, 1
drop, 2 forward at low priority, 3 copy to the host, by convention).

Metering
~~~~~~~~

Each policer remembers the tick *s* of its last update. A header of length *L*
arriving at tick *t* is metered as follows, with every value in bucket units:

1. refill: Tc1 = min(Tc + min((t - s) x CIR, 2^24 - 1), CBS), and Tp1 likewise
   with PIR and PBS;
2. if Tp1 < L: red, Tc2 = Tc1, Tp2 = Tp1;
3. else if Tc1 < L: yellow, Tc2 = Tc1, Tp2 = Tp1 - L;
4. else green, Tc2 = Tc1 - L, Tp2 = Tp1 - L;
5. the policer keeps Tc2, Tp2 and *s* = *t*.

The verdict carries the color, the profile's tag and the profile's action for
that color. Because each refill is a whole number of units per tick, splitting
an interval between several updates gives the same buckets as one update over
the whole interval, so the refresh slots below change no color.

The tick of a header is ``floor(n / 64) mod 65536``, where *n* counts
``pkt_clk`` edges from the first edge at which ``hdr_ready`` is high after the
post-reset sweep (*n* = 0 at that edge) to the header's accepting edge. A slot
takes the tick that a header accepted in its place would have had, and a slot
before that edge (the sweep's, for example) takes tick 0. ``t - s``
is taken modulo 65,536; the refresh below keeps it correct.

Each header sees the policer state left by every header and slot accepted
before it, at any distance, and no later one. Back-to-back headers on one
policer are therefore metered exactly as if processed one at a time.

Refresh, sweep and fills
~~~~~~~~~~~~~~~~~~~~~~~~

- Refresh. A cycle in which no header is accepted and no table-write slot is
  inserted is a refresh slot. It refills the next policer in turn (0, 1, ...,
  511, 0, ...; the pointer restarts at 0 after the packet-domain reset) to its
  tick and stores it, metering nothing. After 4,095 consecutive cycles without a
  refresh slot, ``hdr_ready`` is low for one cycle, which makes one. The
  count of cycles without a refresh slot starts at *n* = 0. Every
  policer is therefore updated at least once every 2^21 cycles, within the
  timestamp's 2^22-cycle range.
- Sweep. After the packet-domain reset, 512 sweep slots fill every policer:
  Tc = CBS and Tp = PBS of the profile word then stored, with *s* = 0. Every
  sweep slot reaches the policer before the first header. A table write or
  SWITCH that arrives during the sweep takes its slot after the sweep.
- Profile commit. The slot that writes a profile word also fills that policer
  from the new word (Tc = CBS, Tp = PBS, *s* = the slot's tick). A policer
  configured at run time therefore starts full.
- State write. An AHB state write gives only a bucket count. Its slot sets the
  named bucket to the written count (24 bits, as written), refills the other
  bucket normally, and stores both with *s* = the slot's tick.

Headers and slots reach the policer in acceptance order, so a refresh, fill or
state write orders against headers on the same policer exactly by its slot's
position.

Default verdict
---------------

A header gets the default verdict when no slice matches or the classifier is
disabled (CTRL.ENABLE clear): ``vd_hit`` 0, ``vd_rule`` 0, ``vd_tag`` and
``vd_action`` from the DEFAULT register, ``vd_color`` 3. Such headers meter
nothing. A header that matches while enabled gets ``vd_hit`` 1, its global rule
number, and the tag, action and color from its policer.

AHB-Lite slave
--------------

The slave follows AHB-Lite. A transfer starts in an address phase with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ; IDLE and BUSY
get a zero-wait OKAY. Only 32-bit (``ahb_hsize`` = 2), word-aligned transfers
are served; any other size or alignment gets an ERROR response. The slave
inserts wait states (``ahb_hreadyout`` low) while the packet domain carries out
the access, and answers OKAY once the register or table word has been written
or the read data is ready. ERROR takes the usual two cycles (``ahb_hresp`` high
with ``ahb_hreadyout`` low, then both high). An access that the slave refuses
by itself, a wrong size or alignment or a packet-domain address while the
packet domain is in reset, gets its ERROR at once, with no wait state before
it. ``ahb_hrdata`` carries read data in
the last cycle of an OKAY read and is zero at every other time.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Table
     - Address bits
     - Pieces
   * - 0x00000-0x0FFFF
     - rules
     - [15] slice, [14:6] row, [5:4] lane, [3:2] piece
     - 4 (piece 0 is bits 31:0 of the rule; piece 3 commits)
   * - 0x10000-0x13FFF
     - nodes
     - [13] slice, [12] level (0 level 1, 1 level 2), [11:3] entry, [2] piece
     - 2 (piece 1 commits)
   * - 0x14000-0x14FFF
     - profiles
     - [11:3] policer, [2] piece
     - 2 (piece 1 commits)
   * - 0x15000-0x15FFF
     - policer state
     - [11] bucket (0 committed, 1 peak), [10:2] policer
     - 1, bits 23:0 are the count
   * - 0x1F000-0x1F04F
     - registers
     - below
     - 
   * - any other
     - 
     - 
     - ERROR

Tables are written in 32-bit pieces into a staging register in the packet
domain. Each piece but the last is stored and answered OKAY. The last piece is
the commit: the whole word is written to its table in one table-write slot,
so no lookup ever sees part of a word (both banks of a rule are written at the
same edge), and the commit is answered OKAY once the table holds it. A commit
gets ERROR, and nothing is written, when any earlier piece of the same word has
not been written since the last commit or reset of either domain; a piece for
another word discards the pieces staged so far. Pieces may come in any order
before the commit. Reads of the table space get ERROR. With one slice, slice 1
addresses get ERROR.

A commit refused for a missing piece also discards the pieces staged so far.
A piece written again replaces the earlier value. Register accesses and table
accesses refused for another reason (reads, writes during BIST, slice 1
addresses with one slice) leave the staged pieces alone.

Registers
~~~~~~~~~

Offsets are from 0x1F000. Undefined offsets get ERROR, as do writes to read-only
registers.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ID
     - RO
     - 0x50434C01
     - identification
   * - 0x04
     - CONFIG
     - RO
     - NUM_SLICES
     - [1:0] number of slices
   * - 0x08
     - CTRL
     - RW
     - 0
     - [0] ENABLE: classify; clear means every header gets the default verdict
   * - 0x0C
     - DEFAULT
     - RW
     - 0
     - [7:0] tag, [9:8] action of the default verdict
   * - 0x10
     - ROOT0
     - RW
     - 0
     - [22:0] slice 0 root descriptor, staged
   * - 0x14
     - ROOT1
     - RW
     - 0
     - [22:0] slice 1 root descriptor, staged
   * - 0x18
     - SPLIT
     - RW
     - 0
     - [11:0] split point B, staged
   * - 0x1C
     - SWITCH
     - WO
     - 
     - any write applies ROOT0, ROOT1 and SPLIT together in one slot; reads 0
   * - 0x20
     - ROOT0_LIVE
     - RO
     - 0
     - slice 0 root descriptor in use
   * - 0x24
     - ROOT1_LIVE
     - RO
     - 0
     - slice 1 root descriptor in use
   * - 0x28
     - SPLIT_LIVE
     - RO
     - 0
     - split point in use
   * - 0x30
     - STATUS
     - RW1C
     - 0
     - [0] packet domain was reset (write 1 to clear), [1] packet domain in reset (RO); fabric domain.
       [0] is held at 1 while the packet domain is in reset, and a write of 1
       then has no effect.
   * - 0x34
     - BIST_STATUS
     - RO
     - 0
     - [0] done, [1] fail
   * - 0x38
     - BIST_FAIL
     - RO
     - 0
     - [22:0] one bit per memory that failed
   * - 0x40
     - HDR_COUNT
     - RO
     - 0
     - headers accepted, modulo 2^32
   * - 0x44
     - HIT_COUNT
     - RO
     - 0
     - verdicts with ``vd_hit``, modulo 2^32
   * - 0x48
     - RED_COUNT
     - RO
     - 0
     - verdicts with color red, modulo 2^32
   * - 0x4C
     - YELLOW_COUNT
     - RO
     - 0
     - verdicts with color yellow (``vd_color`` 1), modulo 2^32. It exists on
       pcl-eco1 (releases 1.3, 1.4 and 1.6) only, and pcl and pcl-s1 answer
       ERROR

Bits outside the listed fields read 0 and ignore writes.

With one slice, ROOT1, ROOT1_LIVE, SPLIT and SPLIT_LIVE get ERROR. BIST_FAIL
numbers the memories of slice *s* from 10 x *s*: level-1 table, level-2 table,
then for lanes 0 to 3 the low and the high rule bank; bit 20 is the profile
table, bit 21 the committed and bit 22 the peak state table.

Software loads a tree build-then-switch: it writes the new rows and nodes into
free entries, stages the roots and the split point in ROOT0, ROOT1 and SPLIT,
and writes SWITCH. The switch slot applies both roots where it enters the root
cut and the split point where it reaches slice select, so every header sees
either the old roots and split point together or the new ones together.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a table write and a lookup of the same entry
     - Headers accepted before the write's slot see the old word, headers
       after it see the new one. Both words of a rule change at one edge.
   * - two headers on one policer, distances 1 to 7 and beyond
     - The later header sees the earlier one's update (Metering).
   * - a refresh, fill or state write and a header on the same policer
     - Ordered by slot position, as for two headers.
   * - the two ports of a state table at one edge
     - The read port is not enabled when its address equals the write
       port's address at that edge; the bypass supplies the data. The ports
       never share an address at an edge.
   * - an AHB write to CTRL or DEFAULT while headers are in flight
     - The new value applies from one ``pkt_clk`` edge on, to every header
       that reaches slice select after it. Which header in flight is the first
       to see it is free.
   * - an AHB write to ROOT0, ROOT1 or SPLIT
     - Changes only the staged value; lookups see it after SWITCH.
   * - AHB during BIST (``mbist_en`` high)
     - Register accesses are served; table writes and SWITCH get ERROR.
   * - AHB while the packet domain is in reset
     - Every access to a packet-domain address gets ERROR; STATUS is served.
       Every address but STATUS is a packet-domain address, ID and CONFIG
       included.

Resets
------

``pkt_rst_n`` is asynchronous and is sampled by a two-flop synchronizer, so the
packet domain enters and leaves reset in step with ``pkt_clk``, two to three
edges after the pin changes; ``pkt_clk`` must run during reset. Its minimum low
time is 8 ``pkt_clk`` cycles and 4 ``fab_clk`` cycles, whichever is longer,
so that the pipeline is cleared and the fabric side sees the reset.

``fab_rst_n`` is the AHB system reset: asserted asynchronously and released
in step with ``fab_clk``, as the bus requires. The bus-facing flops use it
directly, so the slave takes a transfer in the first cycle after release. Its
minimum low time is 4 ``fab_clk`` cycles and 4 ``pkt_clk`` cycles, whichever
is longer, so that the packet side sees it and a request cut short by it has
either reached the packet side or vanished.

The tester holds both reset pins high through scan shift.

A packet-domain reset alone:

- empties the pipeline: headers in flight get no verdict, ``vd_valid`` is low,
  ``hdr_ready`` is low;
- clears the registers of the packet domain to their reset values (CTRL,
  DEFAULT, roots, split point, counters, BIST status) and the staged pieces;
- keeps the node, rule and profile tables; the sweep then refills the state
  tables, after which ``hdr_ready`` rises;
- ends an AHB transfer that is waiting on the packet domain with ERROR, which
  means that the access may or may not have been applied, and sets STATUS[0];
  AHB accesses to the packet domain get ERROR until the release has reached the
  fabric side, at most 3 ``pkt_clk`` plus 3 ``fab_clk`` cycles after the pin
  rises;
- leaves ``fd_out`` running: the frame-data stages have no reset.

A fabric reset alone:

- returns the slave to idle with ``ahb_hreadyout`` high and ``ahb_hresp``
  low, abandons a transfer in progress and clears STATUS;
- lets the packet domain go on classifying. A request that the packet side
  has already taken completes (its address and data are held in flops without
  reset), and its acknowledge is discarded;
- clears the staged pieces in the packet domain, a piece whose transfer it
  cut short included;
- makes the first transfer after release that needs the packet domain wait,
  with ``ahb_hreadyout`` low, until the packet side reports that it is idle, so
  a new request never meets the end of an old one.

No port accepts a transfer while the logic behind it is in reset: ``hdr_ready``
is low through the packet-domain reset and sweep, and the slave answers ERROR
for the packet domain while it is in reset.

Memory BIST
-----------

``mbist_en`` is a strap. It may change only while ``pkt_rst_n`` is low, at
least 5 ``pkt_clk`` cycles after the fall and 3 before the rise. The memories
allow no access within a cycle of a change of their BIST enable, and the last
functional access can come up to 4 edges after the pin falls (two synchronizer
edges, then the enables' synchronous clear). When the packet
domain leaves reset with ``mbist_en`` high, a March C- test runs on all
memories in parallel (23, or 13 with one slice; about 5,200 cycles) with
solid data backgrounds; the two-port state tables are written through port A and read through port B.
Then ``mbist_done`` rises and stays high, and ``mbist_fail`` is high if any
memory failed, until the next packet-domain reset; BIST_STATUS and BIST_FAIL
hold the same result. ``hdr_ready`` stays low while ``mbist_en`` is high. BIST
leaves every table holding zeros and CTRL.ENABLE clear, so software must reload
the tables after it. ``mbist_done`` and ``mbist_fail`` are low while
``mbist_en`` is low. CTRL.ENABLE reads 0 while ``mbist_en`` is high; a write
to it gets OKAY and is ignored.

Frame-data bus
--------------

``fd_out`` equals ``fd_in`` delayed by two ``pkt_clk`` cycles, in every mode
but scan, through resets of either domain.
