# Cressida-PCL

Cressida-PCL is the decision-tree packet classifier and policer of an
automotive central-gateway switch. It takes one Ethernet header per cycle of a
125 MHz packet clock, searches two cut-tree slices for the highest-priority
matching rule, meters the packet against that rule's two-rate three-color
policer and returns a verdict exactly 17 cycles later. It is hardened flat in
IHP SG13G2 with 23 SRAM macros; software loads it over an AHB-Lite slave on an
asynchronous 80 MHz fabric clock.

![Routed layout of run20, cells and macros](runs/run20_final_layout.png)

## Status

The routed layout of run20 is signed off: `signoff run signoff/pcl.toml`
ends in SIGNOFF PASS (30 checks pass, 4 do not apply), in the func, mbist
and shift modes at the slow, typical and fast corners, and every own check
passes, supply electromigration included. It was built by `make gds` with 8
threads from an empty build folder on the flow of commit 0224562 and the
RTL of commit 772aabc, and judged by `make signoff` at commit 42073e5. The
figures below come from that run (runs/run20_correlation.rst), and
`signoff/pending` has no row for pcl.

From run20 on, the flow extracts the routed wires as sign-off does and reads
the port budgets on them, so its timing agrees with sign-off's: over
sign-off's 20 worst setup and hold endpoints of each mode at the slow and
fast corners the two lie within 4.1 ps (`make timing-correlation`). On
run19 they were up to 323 ps apart, and the flow read the worst setup path
0.1 ns better than sign-off did.

The first change after release, YELLOW_COUNT at 0x4C, is made on release
1.2's routed layout by a scripted functional ECO (`make eco1-layout`) from one
patch in `eco/` that make applies to a copy of the sources, and judged as
pcl-eco1. The stage at the head is the third attempt
(runs/eco3_yellow_count.rst, run eco3u), and its layout is release 1.4. It
keeps every start cell where and as it was, inserts only the new logic, a
module synthesized alone (`make eco-module`, 188 cells) whose ports sit on
frozen nets found by query, and routes with the clock nets and the nets on
paths with little slack held. After the routing it adds Via4 cuts at the one
macro hookup that release 1.2 had left at 0.997 of the EM limit, which the
new cells took to 1.001 without them (run eco3g). On a fresh clone of
commit 972534f, `make signoff` rebuilt both layouts byte for byte: pcl is
SIGNOFF PASS, and pcl-eco1 is SIGNOFF OPEN, with setup +0.029 ns and hold
+0.061 ns and every check passing but two of the ECO's goals, cells_added
(334 against 300) and nets_rerouted (1,503 against 600), which three attempts
missed and which stand in `signoff/pending`. Every own check passes on both,
supply EM at 0.997 at worst. Release 1.3 (attempt 1,
runs/eco1_yellow_count.rst, built from commit 576d150) has the same register;
attempt 2 (runs/eco2_yellow_count.rst, code on the branch `eco-attempt2`)
met setup on none of its runs.

The die is 2,992.80 x 1,870.26 um (5.597 mm2). The lane macros stand
portrait at the die's east and west edges and the node and policer macros
lie landscape in a stack in the middle (doc/plan.rst, Floorplan). The
arrangements tried for this outline are in runs/run10_arrangements.rst; the
supply grid that keeps under the EM limit, and the grid trials that shaped
it, in runs/run15_grid.rst.

RTL freeze is declared at commit 772aabc, and `rtl/` has not changed since.
A change needs a reason from a report, a review finding or a failing test,
written in its commit message.

Closed: the bench's twelve runs, the directed runs root9, wrap and carries (a
9-bit root cut, the timestamp's wrap and the counters' carries, which
sign-off's twelve runs leave out),
coverage, mutants, gate-level simulation of both netlists, equivalence,
structure and crossings, setup and hold in every mode and corner, electrical
limits, clocks, routing, antennas, power at the sustained peak, static IR
drop, DRC with the kit's main rules, LVS, and the project's own scan shift,
X-propagation, clock tree (with the trunk rule), supply electromigration,
TopMetal2 spacing, utilization and equivalence checks.

Open: for pcl (release 1.2), nothing in `signoff/pending`; for pcl-eco1
(release 1.4, eco3u), two of the ECO's goals, set before the runs and missed by
all three attempts (cells_added 334 against 300, nets_rerouted 1,503 against
600; `signoff/pending` gives what limits them), so pcl-eco1 is SIGNOFF OPEN,
not PASS, and the release bar (`--release`) does not pass on it. The ECO's
setup of +0.029 ns misses the aim of +0.100 ns (within 20 ps of release 1.2's
+0.120 ns). Not met:
the aim of 0.9 for the EM ratio; run20 passes at 0.997, with nine elements
between 0.9 and 1.0
(doc/supply_em.rst, Margin). The EM check judges the SRAMs' hookup arrays at
the current that the grid analysis gives them, which joins a macro's pin
shapes with no resistance (an upper bound), and bounds a cell pin finger's
current by its cell's own (design review L14).

Not run: the kit's density rules (the block is not filled), and the kit's
extra DRC rules on run20 (sign-off leaves them out, as a release of over
10,000 cells does; run on their own over run19, whose grid run20 shares,
every deck ended with no marker in 42 minutes). On release 1.3's ECO
layout they were run on their own (a copy of the configuration with
`decks.extra_rules = true`, `--only drc`): 862 rules, drc passes 3 of 3
items, in 86 minutes; on release 1.4's eco3u the same way:
drc passes 3 of 3 items, no marker from the kit's maximal rule set, in 93
minutes. The constraints set no clock slew limit, so the own
clock check holds the tree only to Liberty's max_transition.

A fresh clone of commit 972534f ran `make signoff NUM_THREADS=8` over both
configurations in 54 minutes: pcl SIGNOFF PASS and pcl-eco1 (eco3u) SIGNOFF
OPEN with the two goals open, and all 7 own checks passing on each. It
rebuilt release 1.2's DEF and eco3u's byte for byte. There, `signoff run
signoff/pcl-eco1.toml --release` ended in SIGNOFF FAIL on the two open goals
alone (30 checks passed, the record's 20 figures within their bounds), and
`make eco1-views ECO1_RUN_NAME=eco3u` wrote the 20 views, which pass their
check, stamped with commit 972534f.
Release 1.3's DEF was last rebuilt byte for byte from a fresh clone of
8281f7c. CI (`.ci/run` on a fresh clone of 0778618, whose code is 972534f's,
with an empty HOME) passed its 17 steps in 22.7 minutes, against 32.7 at
a4d697c, and rebuilt release 1.2's DEF and eco3u's byte for byte. CI on
68ebc09 had failed: two makes side by side rewrote one synthesis stamp
(mended in 576d150).

Weak spots: the EM margin is 0.3% on releases 1.2 and 1.4 (0.2% on release
1.3's layout); release 1.4's Via4 cuts at the hookup at (2186.08, 45.98) are a
change to release 1.2's supply grid, which the ECO's issue did not list among
what it may touch (runs/eco3_yellow_count.rst); release 1.3 leaves setup at
+0.026 ns and release 1.4 at +0.029 ns, with clock skew 0.522 ns against 0.430 ns; release 1.3's layout lost all 1,112 decap
cells of release 1.2 in the ECO stage, which no check counts (design review
L19); the counter mutants at bit 24 and above survive sign-off's draws,
since no bench run reaches 2^24 events and sign-off's mutant check cannot
build a bench that deposits into the design. The run carries of
`tb/pcl_tb_counters.sv` does, in `tb/run.sh` and CI only, and it fails on
the two counter survivors of sign-off's seed-3 draw on the patched
design (YELLOW_COUNT's bit 24 and HDR_COUNT's bit 19) built into scratch
copies, which the twelve runs pass; sign-off's mutant draws with seeds 2 and
3 on the patched design score 76.7% and 73.3% against the bar of 85%, so the
default draw's 96.7% depends on the draw; the lane channels carry one key each
with little room to spare (plan, Lane channels), and the per-lane last-key
register of design review L1 is not built; mutant survivors 10, 101 and 103
keep the reasons of design review L8; the flow still reads two output ports'
budgets up to 143 ps worse than sign-off (it times both corners in one
session, runs/run20_correlation.rst); the directed runs root9, wrap and carries run
in CI but not in sign-off's gate-level simulation, coverage or mutants.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | at least 124 Mpps | 124.98 Mpps | bench workload |
| Latency | 17 cycles, fixed | 17, every header | every bench run |
| Packet clock | 8.0 ns at the slow corner | setup +0.120 ns, hold +0.112 ns, 63 of 63 slack items | run20 sign-off |
| Clock insertion delay | at most 3.0 ns | 1.95 to 2.38 ns slow, 0.87 to 1.08 ns fast | run20, own clock check |
| Clock skew | at most 0.6 ns | 0.430 ns slow, 0.213 ns fast | run20, own clock check |
| Port budgets | hdr 3.2, vd 4.0, fd 3.6, AHB 6.25 ns | sdc and slack pass | run20 sign-off |
| Peak power | from the sustained run | 335.3 mW over the back-to-back window, typical corner | run20 sign-off |
| Static IR drop | at most 1.6% at peak | 0.40% on each rail | run20 sign-off |
| Supply electromigration | under half the LEF limit at 1.25 x peak | 0.997 of it at worst (Via4), every layer under it | run20, own EM check |
| Outline | at most 5.6 mm2, 1.6:1 | 2,992.80 x 1,870.26 um, 5.597 mm2 | run20 |
| Utilization | 62% (59 to 65%) | 61.2% | run20, own check |
| Cells | 58,000 at most (twice the trial synthesis) | 28,851 synthesized; 1,020,331 um2 of cells after routing | run20 |
| Routing DRC and antennas | none | 0 router violations, antennas pass, DRC pass | run20 sign-off |
| LVS | clean | pass | run20 sign-off |
| Coverage | 90% of lines and branches | 98.9% lines, 98.3% branches | run20 sign-off |
| Mutants | at least 85%, control 70% | 96.7%, control 90% | run20 sign-off |

The figures come from the build of the flow of commit 0224562 and the sign-off at commit 42073e5 (run20).
Release 1.4's (eco3u, built from commit 972534f) stand beside them in runs/eco3_yellow_count.rst, Before
and after.

## Running it

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the reference model's self-checks, the unit tests and the EM
check's test grids, the sign-off command's lock, design, bench, coverage and
mutant checks, the directed bench runs root9, wrap and carries, the full-size flow
through placement with the early constraint checks and the floorplan check,
then the flow through detailed routing, the routed ECO and GDS with
sign-off's routing, antenna, slack and electrical checks (`make ci-layout`),
the layout and timing views (`make views VIEW_SET=layout`: the IR, EM and
activity views need a whole sign-off run, which CI does not make),
equivalence of the final netlist to the RTL and the reset X-check, and then
the functional ECO: its patched bench, its synthesis and that synthesis's
equivalence to the patched RTL, the ECO stage on the routed layout, and
sign-off's routing, antenna, slack, electrical and frozen checks on the ECO's
layout (its whole sign-off runs in `make signoff`). The RTL checks run beside
the layout flow, and the views and equivalence beside the ECO's layout; each
step's log is in `build/ci`. It ends with a line counting passed and failed
steps. A miss fails CI unless
`signoff/pending` lists it.

Other targets: `make gds` builds the layout under `build/`, restarting from
the first stage whose inputs changed; `make views` writes the hand-off views
(doc/release.rst lists them) and checks them with `scripts/check_views.py`;
`make signoff` runs the whole sign-off and then the own checks, for pcl and
then for the functional ECO's layout as pcl-eco1 (`make eco1-signoff`); `make
eco-src`, `eco-bench`, `eco-synth`, `eco1-layout` and `eco1-views` make the
ECO's patched sources, bench, synthesis, layout and views; `make
timing-correlation` times sign-off's worst endpoints as the flow does and as
sign-off does, side by side (runs/run20_correlation.rst); `make
grid-trial` rebuilds the supply grid on a routed layout and judges it with
the grid analysis and the EM check (runs/run15_grid.rst).

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD for the
extraction of routed layouts, the pictures and the clock, supply and power
checks, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the plan with its derived budgets, the design-review table, the integration notes, the supply EM report and the release note |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its twelve runs, and the counter carry bench, which presets the counters through a backdoor that only the testbench uses and so runs on the RTL alone |
| `model/`, `tests/` | the reference model, the case generator and its cases, unit tests |
| `constraints/` | one SDC per mode (func, mbist, shift) |
| `flow/`, `Makefile` | one Tcl script per stage of the layout flow |
| `tools/` | everything that names a particular tool |
| `eco/` | the functional ECO's patch (the change's specification), its new logic as one module with its constraints and taps, the list of release 1.2's supply elements near the EM limit, the EM probe of free spots for the new logic (`make em-probe`), and the make rules |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and the sign-off figures (`signoff.csv`, written by `make signoff`) |

## Release 1.4

Release 1.4 is the layout of run eco3u, the third attempt at the functional
ECO of YELLOW_COUNT (runs/eco3_yellow_count.rst), built from commit 972534f
on release 1.2's routed layout. Against release 1.3 it keeps every start
cell (1.3 removed 350, resized 10 and moved 8), adds 334 cells against 704,
changes the wires of 1,503 nets against 2,734 and keeps all 1,112 decap
cells; setup +0.029 ns, hold +0.061 ns, EM 0.997, IR 0.40%. pcl-eco1 is
SIGNOFF OPEN on the two goals above. Its views, the release bar and the
kit's extra DRC rules are in doc/release.rst.

## Release 1.3

Release 1.3 is the layout of the functional ECO eco1, YELLOW_COUNT at 0x4C
(runs/eco1_yellow_count.rst), made on release 1.2's routed layout from the
files of commit fb89f7b; commit 576d150 is the last that builds it (`make
eco1-layout`), since the head's stage is the third attempt's. It differs from 1.2 only by that register:
704 cells added, 350 removed, 10 resized and 8 moved, 2,734 nets with changed
wires, setup +0.026 ns, hold +0.112 ns, EM 0.998, IR 0.40%. `make
eco1-signoff` ended in SIGNOFF OPEN pcl-eco1: 30 checks pass, and the ECO's
three goals are open in `signoff/pending`, so the release bar (`signoff run
signoff/pcl-eco1.toml --release`) was not run. The own checks pass on it.
`make eco1-views` wrote its views (doc/release.rst), which pass their check,
stamped with run eco1 and commit fb89f7b.

Software that reads YELLOW_COUNT must know that it runs on release 1.3 or
later: earlier releases answer 0x4C with ERROR, and ID is the same in all of
them (doc/integration.rst, Registers).

Not run on release 1.3: a fresh-clone rebuild and sign-off (release 1.2's was
run), the kit's extra DRC rules and its density rules.

## Release 1.2

Release 1.2 is the layout of run20, built and signed off from commit a8ea177. Its hand-off
views, their places and how they are checked are listed in
[doc/release.rst](doc/release.rst); the integration notes are in
[doc/integration.rst](doc/integration.rst) and the supply electromigration
report in [doc/supply_em.rst](doc/supply_em.rst). It replaces release 1.1
(run19, commit 5faa48b).

Changed from 1.1: the flow extracts the routed wires as sign-off does and
reads the port budgets on them, so the routed ECO repaired what sign-off
sees (setup +0.120 ns against +0.013 ns, hold +0.112 ns against +0.075 ns;
runs/run20_correlation.rst); the hand-off has the static IR report with its
drop map, the EM check's report and the peak window's activity, whose power
equals sign-off's; the bench has the directed runs root9 and wrap.

On a fresh clone of commit a8ea177 with an empty build folder and 8 threads,
`make gds` rebuilt the layout from synthesis (the same routed DEF as run20,
byte for byte), `signoff run signoff/pcl.toml --release` ended in SIGNOFF
PASS (30 checks pass; lock, frozen, rebuilt and levels do not apply, the
first since the clone has no lock folder beside it; the record check found
all 20 figures of `runs/signoff.csv` within their bounds), `make signoff-own`
ran its 7 checks with none failing, and `make views RUN_NAME=run20` wrote the
20 views, which pass their check, stamped with commit a8ea177; 34 minutes in
all.
The commits after a8ea177 add the functional ECO and its records, and change
documents, the views' scripts and two scripts' choice of design.json; none
changes what `make gds` builds (run20's DEF).

Closed: everything in the Status section above, at the figures of the
targets table.

Not met or not run:

- The aim of 0.9 for the EM ratio: 0.997 at worst, nine elements between 0.9
  and 1.0 (doc/supply_em.rst, Margin).
- The kit's density rules (the block is not filled). The kit's extra DRC
  rules, which a release of over 10,000 cells leaves out, were last run on
  their own over run19, whose grid run20 shares, and ended with no marker
  (runs/run15_grid.rst); they were not run on run20.

To rebuild every result from the committed files, with the tools below
installed and `$PDK_ROOT` and `$FLOW_HOME` set:

    make gds NUM_THREADS=8        # synthesis to GDS, in build/pcl
    make signoff NUM_THREADS=8    # the whole sign-off, then the own checks
    make views RUN_NAME=run20     # the hand-off views, checked

The layout repeats exactly only at the same thread count. The project needs the sign-off command
`signoff`, whose SIGNOFF PASS alone counts as signed off, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout with its
Python module, Python 3 and the IHP SG13G2 kit.
