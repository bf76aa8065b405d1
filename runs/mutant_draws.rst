Mutant draws with seeds 2 and 3
===============================

Sign-off's mutant check scores the share of drawn RTL mutants that the twelve bench runs catch, and
the default draw on pcl scores 96.7%. We ran the draws of seeds 2 and 3 on pcl (two slices) and on
the one-slice derivative pcl-s1. Three of the four missed the bar of 85% of the 30 mutants drawn over
all modules, so we read every survivor against the RTL, extended the bench where a legal input shows
the mutant, and ran the draws again. The RTL was not changed.

.. code-block:: sh

   signoff run signoff/pcl.toml --only mutants --seed 2 -j 3 --out build/signoff/mut-pcl-2
   signoff run signoff/pcl.toml --only mutants --seed 3 -j 3 --out build/signoff/mut-pcl-3
   signoff run signoff/pcl-s1.toml --only mutants --seed 2 -j 3 --out build/signoff/mut-s1-2
   signoff run signoff/pcl-s1.toml --only mutants --seed 3 -j 3 --out build/signoff/mut-s1-3

After the bench changes the same commands ran with the folders ``mut-pcl-2b``, ``mut-pcl-3b``,
``mut-s1-2b`` and ``mut-s1-3b``. Each draw picked the same mutants both times.

Scores
------

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - pcl, seed 2
     - 23 of 30 (76.7%), fail
     - 28 of 30 (93.3%)
     - 15 of 20 (75%)
     - 15 of 20 (75%)
   * - pcl, seed 3
     - 22 of 30 (73.3%), fail
     - 26 of 30 (86.7%)
     - 20 of 20
     - 20 of 20
   * - pcl-s1, seed 2
     - 23 of 30 (76.7%), fail
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - pcl-s1, seed 3
     - 25 of 30 (83.3%), fail
     - 27 of 30 (90%)
     - 20 of 20
     - 20 of 20

The control bar is 70%, so every control draw passed before and after. The default draw, run again
after the changes (``mut-pcl-1b``, ``mut-s1-1b``), still scores 29 of 30 and 18 of 20 at both slice
counts. Its survivors are the sweep counter's enable, the BIST read order and the timebase start,
which the design review explains in row L8.

Bench changes
-------------

Every run keeps its checks. The new stimulus sits inside existing runs, and tb/pcl_tb.sv is the
only file of the twelve runs that changed. The counters' bench, tb/pcl_tb_counters.sv, got one
more carry for the survivors of count bit 27.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
   * - overlap
     - After the case, 9-bit root cuts of the destination MAC at offsets 0 and 20, into two level-1
       leaves whose one-bit neighbours are empty. Then a sweep with both roots as leaves on row 50:
       IPv4 source and destination prefixes of 0 to 32 bits, and MAC prefixes of 0 to 48, 49 and 63
       bits, one rule in every lane of every slice, each met by frames that differ in one prefix bit
       (a miss) or in every bit below the prefix (a hit).
   * - l4
     - Case root9 after case l4. It writes every level-1 word and every row that its cuts reach,
       so it needs no clean tables.
   * - ahb
     - Wrong-size transfers must end in ERROR with no wait state ahead of its first cycle. A
       register write between the pieces of a rule must leave them staged. A root on level-1 word
       11 sends IPv4 frames to the empty word 12 between L2 frames that walk to level-2 leaves.
   * - reset_pkt
     - Once the packet reset has settled, a register read and a table write get ERROR with no wait
       state ahead of it (the interface specification, section AHB-Lite slave, adds wait states only
       while the packet domain carries out an access).
   * - fill
     - A peak refill with mantissa 192 over 48 ticks. A committed state write of 100 bytes and 12
       units, probed exactly three ticks later at 252 units a tick. Four 16,383-byte headers on a
       65,535-byte policer and a fifth one tick later at the next edge, whose committed raise of
       255 x 2^15 units comes from the bucket loop. RED_COUNT brought on to exactly 2^19 (524,288),
       with every counter read.
   * - carries
     - A deposit in every counter 1 to 4 events short of the carry into bit 27 (counters' bench, which
       sign-off does not run).

The twelve runs took 8.86 s of simulation at two slices and 6.16 s at one in sign-off's bench check,
against 5.40 s and 3.95 s in the last bench checks before the change. The fill run alone went from 0.7 s to 4.7 s, since it now simulates
4.45 ms. Its watchdog went from 2 ms to 8 ms.

The new checks were seen to fail. Mutants 6, 7, 19, 22 and 31 of the pcl seed-2 draw fail reset_pkt,
ahb, fill, overlap and fill. The register write between the pieces was tried on a copy of
pcl_regs.sv in the build folder whose staging ignores the state, and the ahb run failed with rule
65 where rule 6 was due. The two timing guards of the fill run (``bench:`` lines) fired on a copy of
the bench that started the burst one edge early and probed one tick early.

Draws
-----

Only the survivors of the first run are listed. Every other mutant of each draw was caught before
and after. The reasons for those that remain are given below the tables.

pcl, seed 2:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Before
     - Answer
   * - 5
     - pcl_sram_1p_512x64.sv:65
     - bit 39 of the read register stuck at 1 in the all-ones reduction (slice 0, lane 2, low bank)
     - survived
     - survives, faulty memory only
   * - 6
     - pcl_ahb.sv:118
     - an access during a packet reset goes to the wait state instead of ERROR
     - survived
     - killed by reset_pkt (ERROR came after 2 cycles, not 1)
   * - 7
     - pcl_slice.sv:293
     - s6_pending of slice 0 stuck at 1
     - survived
     - killed by ahb (IPv4 frames on the empty level-1 word hit the last leaf's row)
   * - 19
     - pcl_policer.sv:508
     - peak refill product loses the term of rows 6 and 7 at bit 11
     - survived
     - killed by fill (mantissa 192 over 48 ticks)
   * - 22
     - pcl_node_cut.sv:23
     - bit 8 of the root cut field of slice 0 stuck at 0 when offset bit 0 is clear
     - survived
     - killed by overlap (9-bit root cuts at even offsets)
   * - 27
     - pcl_sram_1p_512x64.sv:73
     - collar flag bist_fail cleared instead of set (slice 1, lane 0, high bank)
     - survived
     - survives, faulty memory only
   * - 31
     - pcl_policer.sv:519
     - bit 22 of the committed rate register stuck at 0
     - survived
     - killed by fill (255 x 2^15 raise in the loop)
   * - 90
     - pcl_slice.sv:89
     - s2_switch of slice 1 without reset
     - survived
     - survives, equivalent by reading, proof undecided (switch-top)
   * - 91
     - pcl_ahb.sv:88
     - address phase taken in any state
     - survived
     - survives, proved equivalent under AHB-Lite (ahb-lite)
   * - 100
     - pcl_regs.sv:394
     - staging of piece 3 outside EXECUTE
     - survived
     - survives, equivalent by reading, proof failed at pcl_regs, undecided at the top
   * - 101
     - pcl_regs.sv:394
     - staging of piece 3 despite an error
     - survived
     - survives, equivalent by reading, proof failed at pcl_regs, undecided at the top
   * - 107
     - pcl_counter.sv:20
     - bit 11 of the upper half of HDR_COUNT stuck at 0 (count bit 27)
     - survived
     - survives the draw, killed by the counters' carries run

pcl, seed 3:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Before
     - Answer
   * - 3
     - pcl_mbist.sv:101
     - BIST writes in the read step of every element
     - survived
     - survives, faulty memory only
   * - 6
     - pcl_slice.sv:157
     - bit 8 of the root base of slice 1 stuck at 0
     - survived
     - killed by l4 (root9, base 256)
   * - 8
     - pcl_counter.sv:20
     - bit 3 of the upper half of HDR_COUNT stuck at 0 (count bit 19)
     - survived
     - killed by fill (counters past 2^19)
   * - 11
     - pcl_node_cut.sv:36
     - bit 8 of the level-2 cut of slice 1 inverted
     - survived
     - survives, equivalent by reading, proof failed at the rule banks' address pins
   * - 12
     - pcl_hdr_in.sv:65
     - idle slots instead of none while BIST runs
     - survived
     - survives, equivalent by reading, proof failed at pcl_hdr_in, undecided at the top
   * - 18
     - pcl_sram_1p_512x64.sv:65
     - all-ones reduction stuck at 1 (slice 1, lane 0, high bank)
     - survived
     - survives, faulty memory only
   * - 19
     - pcl_lane.sv:119
     - bit 1 of one MAC mask threshold inverted (slice 1, lane 3)
     - survived
     - killed by overlap (MAC prefix sweep)
   * - 25
     - pcl_lane.sv:119
     - rule bit 72 (MAC length bit 1) stuck at 1 in one mask compare (slice 1, lane 1)
     - survived
     - killed by overlap (MAC prefix sweep)

pcl-s1, seed 2:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Before
     - Answer
   * - 1
     - pcl_sram_1p_512x64.sv:65
     - as mutant 5 of pcl, seed 2
     - survived
     - survives, faulty memory only
   * - 3
     - pcl_slice.sv:293
     - as mutant 7 of pcl, seed 2
     - survived
     - killed by ahb
   * - 5
     - pcl_node_cut.sv:23
     - as mutant 22 of pcl, seed 2
     - survived
     - killed by overlap
   * - 6
     - pcl_ahb.sv:118
     - as mutant 6 of pcl, seed 2
     - survived
     - killed by reset_pkt
   * - 19
     - pcl_policer.sv:508
     - as mutant 19 of pcl, seed 2
     - survived
     - killed by fill
   * - 29
     - pcl_policer.sv:519
     - as mutant 31 of pcl, seed 2
     - survived
     - killed by fill
   * - 31
     - pcl_policer.sv:572
     - bit 2 of the committed loop base stuck at 0
     - survived
     - killed by fill (state write with bit 2 set, probed at a whole byte)
   * - 90
     - pcl_ahb.sv:88
     - as mutant 91 of pcl, seed 2
     - survived
     - survives, proved equivalent under AHB-Lite (ahb-lite-s1)
   * - 100, 101
     - pcl_regs.sv:394
     - as mutants 100 and 101 of pcl, seed 2
     - survived
     - survive, equivalent by reading, proofs failed at pcl_regs, undecided at the top
   * - 106
     - pcl_counter.sv:20
     - as mutant 107 of pcl, seed 2
     - survived
     - survives the draw, killed by the counters' carries run

pcl-s1, seed 3:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Before
     - Answer
   * - 2
     - pcl_mbist.sv:101
     - as mutant 3 of pcl, seed 3
     - survived
     - survives, faulty memory only
   * - 7
     - pcl_counter.sv:20
     - as mutant 8 of pcl, seed 3
     - survived
     - killed by fill
   * - 11
     - pcl_hdr_in.sv:65
     - as mutant 12 of pcl, seed 3
     - survived
     - survives, equivalent by reading, proof failed at pcl_hdr_in, undecided at the top
   * - 25
     - pcl_lane.sv:35
     - one step of the code fold in the IPv4 prefix compare stuck at 0 (slice 0, lane 0)
     - survived
     - killed by overlap (IPv4 prefix sweep)
   * - 27
     - pcl_policer.sv:323
     - bit 6 of the peak burst mantissa stuck at 1 in the fill of a profile commit
     - survived
     - survives, equivalent by reading, proof failed at the peak state table's data pins

Survivors that remain
---------------------

Faulty memory only (5, 27 and 18 of pcl; 3 of pcl and 2 of pcl-s1; 1 of pcl-s1). The collar compare
and the BIST sequencer differ only when a memory returns a wrong word. A healthy macro reads back the
background that was written, so the all-ones reduction is 1 whenever it is looked at, the fail flag is
never set, and the extra write in the read step (mutants 3 and 2) writes the value that the step then
reads. The bench reaches nothing inside dut and cannot plant a fault. Sign-off's faults check does,
with the stuck bit of tests/faults/sram_stuck_bit.patch, on the design as written.

Count bit 27 (107 of pcl, 106 of pcl-s1). HDR_COUNT steps once per header, at most once a cycle, so
bit 27 first rises after 2^27 headers, 1.07 s of simulated time at 8 ns. The bench simulates about
0.95 ms of design time per second (the fill run's 4.45 ms take 4.7 s), so that one run would take
about 1,100 s, nearly 30 times the 40 s allowed for all twelve. The counters' own bench
(pcl_tb_counters, in tb/run.sh only) deposited counts just short of the carries into bits 8, 16 and
24 and of the wrap, and none of those steps set bit 27. Its carries run now also deposits each
counter 1 to 4 events short of the carry into bit 27. On a copy of pcl_counter.sv whose upper half
loses bit 11 at every step it fails at both slice counts::

   ERROR: 12907.5 ns ahb: HDR_COUNT across the carry into bit 27 at 0x1f040 read 0xd0000014, expected 0xd8000014

With the change all fifteen runs of tb/run.sh pass at both slice counts, and sign-off's bench check
passes (``--only design,bench``, 16 of 16 items). Sign-off's mutant check runs only the twelve runs of
pcl_tb, so these two still survive its draws. The draws were not run again, since none of their runs
changed.

Equivalence proofs
~~~~~~~~~~~~~~~~~~

The other survivors were called equivalent by reading. We gave each to the equivalence checker, the
mutated module against the RTL's module, or the whole top where the argument needs more than one
module. ``tools/equiv_mutant.sh NAME`` runs one proof of the list in tools/equiv. It applies the
mutant's patch from tests/mutants to a copy of rtl/ in build/mut-eq/NAME/src and compares that copy
with the RTL from a reset held for 8 cycles, with the registers that have no reset powering up alike
in both designs, and at the top with scan_en and test_mode held low. With two clocks the reset acts
through the clears alone, so at the top a register that the reset clears only at an edge starts free,
which asks more of the proof than a real reset does. The SRAM macros are black boxes
compared at their pins. Where a mutant changes pins that a macro does not read at that moment, the
proof sees each macro through a stand-in (tests/mutants/macro_pins.sv) that passes a pin on only
where the kit's behavioral model reads it: the address in an access, the data and mask in a write,
and no functional pin while the BIST enable is high.

The checker takes no constraint on inputs beyond held constants and the reset, so an interface rule
that an argument needs is built into the proof's top. pcl_proof_ahb_lite gives the slave the bus's
HREADY anded with its own HREADYOUT: the bus may hold HREADY low at any time, and AHB-Lite holds it
low while this slave's own data phase waits. pcl_proof_strap changes mbist_en only while pkt_rst_n is
low, 5 or more edges after the fall and 3 or more before the rise, as the interface specification
asks (section Memory BIST). Both proofs of the RTL against itself through the same setup pass, so an
answer other than equal comes from the mutant.

.. list-table::
   :header-rows: 1

   * - Proof
     - Mutants
     - Scope
     - Verdict
   * - rtl-top, rtl-strap
     - none
     - whole top with the stand-ins, and with the strap rule
     - proved equal, 20 s and 19 s
   * - ahb-lite, ahb-lite-s1
     - 91 of pcl seed 2, 90 of pcl-s1 seed 2
     - pcl_ahb under AHB-Lite, built with two slices and with one
     - proved equal, under 1 s
   * - ahb-free
     - the same
     - pcl_ahb with HREADY free
     - not equal, at req_addr
   * - switch-top
     - 90 of pcl seed 2
     - whole top
     - undecided, no pairing of the registers found, 289 s
   * - piece3-regs, piece3-regs-s1
     - 100 of both seed-2 draws
     - pcl_regs
     - not equal, cmd_data[127:96] differs
   * - piece3-top, piece3-top-s1
     - the same
     - whole top with the stand-ins
     - undecided, the search's share of the 600 s budget spent (494 s and 499 s)
   * - error3-regs, error3-regs-s1
     - 101 of both seed-2 draws
     - pcl_regs
     - not equal, cmd_data[127:96] differs
   * - error3-top, error3-top-s1
     - the same
     - whole top with the stand-ins
     - undecided, the search's share of the 600 s budget spent (492 s and 507 s)
   * - l2cut-slice
     - 11 of pcl seed 3
     - pcl_slice of slice 1 with the stand-ins
     - not equal, bit 8 of the address of all eight rule banks differs
   * - bistslot-hdr
     - 12 of pcl seed 3, 11 of pcl-s1 seed 3
     - pcl_hdr_in
     - not equal, s0_slot differs
   * - bistslot-top, bistslot-top-s1
     - the same
     - whole top under the strap rule, with the stand-ins
     - undecided, the search's share of the 600 s budget spent (530 s and 522 s)
   * - fill-policer
     - 27 of pcl-s1 seed 3
     - pcl_policer with the stand-ins
     - not equal, the data pins of the peak state table differ

Only the proofs that pass are a make target (``make mutant-equiv``, 45 s), which was seen to fail
with bistslot-hdr as its input. An undecided proof is no pass, so the answers below give a reason
for every mutant that no proof covers.

Equivalent under AHB-Lite (91 of pcl, 90 of pcl-s1), proved. The slave is in a wait or ERROR state
only during the data phase of its own transfer, and AHB-Lite then drives HREADY from this slave's
HREADYOUT, which is low in those states. HREADY high therefore implies the idle or last ERROR state,
and the dropped state term changes nothing. Under the rule the checker proves the two equal from a
reset of 8 cycles, with a certificate that its own proof checker accepted (exit status 0).

With HREADY free the proof fails at req_addr. The checker's trace starts from unlike values of
req_addr, which has no reset, so we rebuilt the run in a simulation of both modules (in
build/mut-eq/ahb-sim): HREADY held high
while the slave waits gives the mutant a second address phase, and the launch then carries its
address (0x00200 where the RTL sends 0x00100).

Equivalent by reset (90 of pcl), proof undecided. s2_switch loads root_switch_d at every edge, which
comes from a flop that the same reset clears. The reset synchronizer moves the internal reset only at
edges, so it spans at least one edge, at which s2_switch loads 0 and root_live is cleared
synchronously. Both designs therefore leave every reset alike. With test_mode high the pin drives the
reset directly, and its minimum low time of 8 cycles gives the same edges. The checker's own list of
what the reset sets has the mutant's s2_switch as set to 0, but the proof ends undecided, having
found no pairing of the two designs' registers. We take the cause to be the cycle after the
reset asserts, in which the RTL's flop is already clear and the mutant's still holds its last value,
so that no pairing of registers holds at every cycle. Exploratory runs in mode replace, with and without the reset, and with the reset
counted in ticks of each clock, ended the same way after 4 to 13 minutes. No legal input shows the
mutant, for the reason above.

Equivalent in staging (100 and 101 of both), proof failed at the module and undecided at the top.
Both mutants sit in the copy of the staging for piece 3, bits 127:96, which only a rule commit reads,
in its table-write slot. A rule commit always loads its piece 3 in its own EXECUTE cycle. Mutant 100
also loads it in the DECODE cycle of a request to a piece-3 address after an accepted piece, with that
request's data, which its EXECUTE loads again if it commits. Mutant 101 loads the data of a commit
that fails for missing pieces, and the next rule commit writes piece 3 over it. At pcl_regs the
checker finds exactly these loads: cmd_data[127:96] is an output of the module. At the top the bits
reach only the data pins of the rule banks' upper halves, which the stand-ins pass on only in a write,
but the proof needs to know that a rule write slot is in the pipeline only while its own commit
waits, and it ran out of its budget (an exploratory run of piece3-top with 1,800 s also stopped, at
1,166 s). No legal input shows either mutant, since every rule write writes the piece 3 of its own
commit. The register write between the pieces in the ahb run answers the same mutant on pieces 0 to
2, which no draw here picked.

Equivalent by address (11 of pcl), proof failed. The level-2 cut has at most 8 bits, so its bit 8 is
always 0, and inverted it adds 256 to every rule-row address of slice 1. Writes pass through the same
adder with a zero cut, so every functional access of slice 1's rule banks has bit 8 of its address
inverted, and BIST uses its own address pins. The checker compares the banks at their pins and shows
that difference on all eight. It holds no memory behind the pins, so it cannot see that the rows are
only renamed. No legal input shows the mutant: a row is read where it was written, BIST leaves every
row the same, and the rows that were never written hold no defined value in either design. Sign-off
sets such a mutant aside when it sits on the RAM pins; here an adder stands between.

Equivalent in BIST (12 of pcl, 11 of pcl-s1), proof failed at the module and undecided at the top.
While mbist_en is high the slot control sends idle slots instead of none, which the checker shows at
pcl_hdr_in's s0_slot. They reach only the policer, whose macros take their BIST pins while A_BIST_EN
is high (the kit's models select every functional pin by it), no header is accepted during BIST, and
leaving BIST takes a packet reset, which clears the policer's pointer and pipeline. At the top under
the strap rule, with the stand-ins hiding the functional pins during BIST, the proof ran out of its
budget too (an exploratory run of bistslot-top with 1,500 s stopped at 1,207 s). No legal input shows
the mutant, since mbist_en may change only in a reset.

Equivalent in the profile fill (27 of pcl-s1), proof failed. A profile commit fills the peak bucket
from the written word, and the mutant raises bit 6 of the burst mantissa for that fill alone. The
checker finds the difference at the data pins of the peak state table, where the fill writes its
level. Every later operation on
the policer clamps the stored level to the real burst before it meters (in the refill, room below zero
means full; in the loop, a base over the headroom is capped), and the state table cannot be read, so
no verdict changes. The checker has no memory behind the table's pins and cannot follow the level to
its next read. No legal input shows the mutant.

Sign-off's own proof left these mutants undecided. Of the checker's proofs, the AHB-Lite one passes
for 91 of pcl and 90 of pcl-s1. For the other nine the proof failed or was undecided, and every
difference that the failed proofs show is one that the arguments above name. Those nine stay
survivors whose equivalence rests on reading the RTL, and none of them got a test, since no legal
input can show it.

Not run
-------

Gate-level simulation was not rerun. The fill run's simulated time grew from 0.7 ms to 4.45 ms, so
sign-off's gatesim check, which runs every bench run on two netlists from four starts, will take
longer (the fill run took 3 s to 7 s per start on the synthesized netlist before). Coverage was not
rerun. Seeds other than 1, 2 and 3 were not tried.

The undecided proofs got no budget over 600 s beyond the exploratory runs named above. No proof holds
a model of the memories behind the macros' pins, which the address and fill mutants would need.
