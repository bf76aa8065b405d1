# Cressida-PCL

Cressida-PCL is the decision-tree packet classifier and policer of an
automotive central-gateway switch. It takes one Ethernet header per cycle of a
125 MHz packet clock, searches two cut-tree slices for the highest-priority
matching rule, meters the packet against that rule's two-rate three-color
policer and returns a verdict exactly 17 cycles later. It is hardened flat in
IHP SG13G2 with 23 SRAM macros; software loads it over an AHB-Lite slave on an
asynchronous 80 MHz fabric clock.

![Routed layout of run14, cells and macros](runs/run14_final_layout.png)

## Status

The routed layout of run14 is signed off: `signoff run signoff/pcl.toml`
ends in SIGNOFF PASS (30 checks pass, 4 do not apply), in the func, mbist
and shift modes at the slow, typical and fast corners. It was built by
`make gds` in an empty build folder with 8 threads on the flow of commit
4fc9b97 and the RTL of commit 772aabc, and judged by `make signoff` at
commit 25964fa, which changed only the sign-off configuration's crossing
list. The figures below come from that run (runs/run11_closure.rst).

The die is 2,992.80 x 1,870.26 um (5.597 mm2). The lane macros stand
portrait at the die's east and west edges and the node and policer macros
lie landscape in a stack in the middle (doc/plan.rst, Floorplan). The
arrangements tried for this outline are in runs/run10_arrangements.rst.

RTL freeze is declared at commit 772aabc, and `rtl/` has not changed since.
A change needs a reason from a report, a review finding or a failing test,
written in its commit message.

Closed: the bench's twelve runs, coverage, mutants, gate-level simulation of
both netlists, equivalence, structure and crossings, setup and hold in every
mode and corner, electrical limits, clocks, routing, antennas, power at the
sustained peak, static IR drop, DRC with the kit's main rules, LVS, and the
project's own scan shift, X-propagation, clock tree (with the trunk rule),
TopMetal2 spacing, utilization and equivalence checks.

Open, listed in `signoff/pending` with its figure:

- Supply electromigration (own check `check-em`): 2.39 times half the LEF
  limit at 1.25 times the sustained peak of 336 mW, at the lane macros' Via4
  arrays next to the taps, the top rows under the north taps and the rails
  of two lane channels that reach one stack only. 169 TopVia1 arrays get no
  current from the grid analysis and are not judged. See doc/supply_em.rst.

Not run: the kit's density rules (the block is not filled). Sign-off leaves
out the kit's extra DRC rules, as a release of over 10,000 cells does; run on
their own over run14, they mark the 34.48 um north VDD tap strap (Slt.c.TM2,
30 um at most without slits), which is open (runs/run11_closure.rst). The
constraints set no clock slew limit, so the own clock check holds the tree
only to Liberty's max_transition.

Weak spots: the packet clock's insertion delay reaches 2.86 ns at the slow
corner, 0.14 ns under its limit; the lane channels carry one key each with
little room to spare (plan, Lane channels), and the per-lane last-key
register of design review L1 is not built; mutant survivors 10, 101 and 103
keep the reasons of design review L8.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | at least 124 Mpps | 124.98 Mpps | bench workload |
| Latency | 17 cycles, fixed | 17, every header | every bench run |
| Packet clock | 8.0 ns at the slow corner | setup +0.133 ns, hold +0.099 ns, 63 of 63 slack items | run14 sign-off |
| Clock insertion delay | at most 3.0 ns | 2.37 to 2.86 ns slow, 1.03 to 1.29 ns fast | run14, own clock check |
| Clock skew | at most 0.6 ns | 0.487 ns slow, 0.263 ns fast | run14, own clock check |
| Port budgets | hdr 3.2, vd 4.0, fd 3.6, AHB 6.25 ns | sdc and slack pass | run14 sign-off |
| Peak power | from the sustained run | 336.1 mW over the back-to-back window, typical corner | run14 sign-off |
| Static IR drop | at most 1.6% at peak | 0.47% on each rail | run14 sign-off |
| Supply electromigration | under half the LEF limit at 1.25 x peak | 2.39 of it at worst (Via4): open | run14, own EM check |
| Outline | at most 5.6 mm2, 1.6:1 | 2,992.80 x 1,870.26 um, 5.597 mm2 | run14 |
| Utilization | 62% (59 to 65%) | 61.7% | run14, own check |
| Cells | 58,000 at most (twice the trial synthesis) | 28,851 synthesized; 1,027,956 um2 of cells after routing | run14 |
| Routing DRC and antennas | none | 0 router violations, antennas pass, DRC pass | run14 sign-off |
| LVS | clean | pass | run14 sign-off |
| Coverage | 90% of lines and branches | 98.9% lines, 98.3% branches | run14 sign-off |
| Mutants | at least 85%, control 70% | 96.7%, control 90% | run14 sign-off |

## Running it

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the reference model's self-checks, the unit tests and the EM
check's test grid, the sign-off
command's lock, design, bench, coverage and mutant checks, the full-size
flow through placement with the early constraint checks and the floorplan
check, then the flow through detailed routing, the routed ECO and GDS with
sign-off's routing, antenna, slack and electrical checks (`make ci-layout`),
the hand-off views (`make views`), equivalence of the final netlist to the
RTL and the reset X-check. It ends with a line counting passed and failed
steps. A miss fails CI unless `signoff/pending` lists it.

Other targets: `make gds` builds the layout under `build/`, restarting from
the first stage whose inputs changed; `make views` writes the hand-off views
(doc/release.rst lists them) and checks them with `scripts/check_views.py`;
`make signoff` runs the whole sign-off and then the own checks.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD for the
pictures and the clock and supply checks, KLayout, Python 3 and the IHP SG13G2
kit under `$PDK_ROOT`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the plan with its derived budgets, the design-review table, the integration notes, the supply EM report and the release note |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its twelve runs |
| `model/`, `tests/` | the reference model, the case generator and its cases, unit tests |
| `constraints/` | one SDC per mode (func, mbist, shift) |
| `flow/`, `Makefile` | one Tcl script per stage of the layout flow |
| `tools/` | everything that names a particular tool |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and the sign-off figures (`signoff.csv`, written by `make signoff`) |

## Release 1.0

Release 1.0 is the layout of run14, built and signed off from commit f817cf5. Its hand-off
views, their places and how they are checked are listed in
[doc/release.rst](doc/release.rst); the integration notes are in
[doc/integration.rst](doc/integration.rst) and the supply electromigration
report in [doc/supply_em.rst](doc/supply_em.rst).

`make signoff` was run on a fresh clone of commit f817cf5 in an empty
build folder with 8 threads. It rebuilt the layout from synthesis (the same
routed DEF as run14, byte for byte), ended in SIGNOFF PASS (29 checks pass;
lock, frozen, rebuilt, levels and record do not apply there, the first since
the clone has no lock folder beside it) and wrote the same 18 figures to
`runs/signoff.csv` as run14, in 26 minutes. Its own checks gave the same
results, with EM open. The views were then written there by
`make views RUN_NAME=run14` and pass their check, stamped with commit f817cf5.
The commits after f817cf5 touch only documents, records, the pin-table
generator and comments in the sign-off configuration.

Closed: everything in the Status section above, at the figures of the
targets table.

Open:

- Supply electromigration, at 2.39 times the derated limit at 1.25 times the
  sustained peak (own check `check-em`, listed in `signoff/pending`, with its
  causes in doc/supply_em.rst).
- The kit's extra DRC rules, run on their own over run14, mark the widened
  north VDD tap strap (34.48 um, Slt.c.TM2 allows 30 um without slits), their
  only marker; every other extra deck, latch-up included, ended clean in 51
  minutes. Sign-off leaves the extra rules out, as at a release of over 10,000
  cells.

Because something is open, `signoff run signoff/pcl.toml --release` was not
run: a release run allows nothing open.

To rebuild every result from the committed files, with the tools below
installed and `$PDK_ROOT` and `$FLOW_HOME` set:

    make gds NUM_THREADS=8        # synthesis to GDS, in build/pcl
    make signoff NUM_THREADS=8    # the whole sign-off, then the own checks
    make views RUN_NAME=run14     # the hand-off views, checked

The layout repeats exactly only at the same thread count. The project needs the sign-off command
`signoff`, whose SIGNOFF PASS alone counts as signed off, the synthesis,
place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD, KLayout with its
Python module, Python 3 and the IHP SG13G2 kit.
