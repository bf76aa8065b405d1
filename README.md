# Cressida-PCL

Cressida-PCL is the decision-tree packet classifier and policer of an
automotive central-gateway switch. It takes one Ethernet header per cycle of a
125 MHz packet clock, searches two cut-tree slices for the highest-priority
matching rule, meters the packet against that rule's two-rate three-color
policer and returns a verdict exactly 17 cycles later. It is hardened flat in
IHP SG13G2 with 23 SRAM macros; software loads it over an AHB-Lite slave on an
asynchronous 80 MHz fabric clock.

![Routed layout of run09, cells and macros](runs/run09_final_layout.png)

## Status

The routed layout of run09 is signed off: `signoff run signoff/pcl.toml`
ends in SIGNOFF PASS (30 checks pass, 4 do not apply), in the func, mbist
and shift modes at the slow, typical and fast corners. The figures below come
from that run, made by `make signoff` on the flow of commit 0164ac3 and the
RTL of commit 772aabc.

RTL freeze is declared at commit 772aabc: `rtl/` is frozen as it stands
there. From now on a change to `rtl/` needs a reason from a report, a review
finding or a failing test, written in its commit message.

Closed: the bench's twelve runs, coverage, mutants, gate-level simulation of
both netlists, equivalence, structure and crossings, setup and hold in every
mode and corner, electrical limits, clocks, routing, antennas, power, static
IR drop, DRC with the kit's main rules, LVS, and the project's own scan
shift, X-propagation, clock tree, supply electromigration, TopMetal2 spacing
and equivalence checks.

Open, each listed in `signoff/pending` with its figure:

- Utilization (own check `check-utilization`): 33.3% against the 62%
  target, because the synthesized logic is a third of the planned size and
  the macro columns set the outline (see the plan's outline section).

Not run: the kit's extra DRC rules (left out as a release leaves them out
over 10,000 cells; their latch-up deck did not finish in 180 minutes in
run06) and the density rules. The constraints set no clock slew limit, so
the own clock check holds the tree only to Liberty's max_transition.

Weak spots: the electromigration margin is small (worst 0.94 of the limit,
0.91 on the top VSS rail beside the middle north tap) and depends on where
cells land near the north taps; see runs/run09_signoff.rst.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | at least 124 Mpps | 124.98 Mpps | bench workload |
| Latency | 17 cycles, fixed | 17, every header | every bench run |
| Packet clock | 8.0 ns at the slow corner | setup +0.088 ns, hold +0.068 ns, 63 of 63 slack items | run09 sign-off |
| Clock insertion delay | at most 3.0 ns | 1.68 to 2.11 ns slow, 0.73 to 0.96 ns fast | run09, own clock check |
| Clock skew | at most 0.6 ns | 0.432 ns slow, 0.230 ns fast | run09, own clock check |
| Port budgets | hdr 3.2, vd 4.0, fd 3.6, AHB 6.25 ns | sdc and slack pass | run09 sign-off |
| Static IR drop | at most 1.6% at peak | 0.41% (4.88 mV) | run09 sign-off |
| Supply electromigration | under half the LEF limit at 1.25 x peak | 0.94 of it at worst (Via1) | run09, own EM check |
| Outline | at most 7 mm2, 1.6:1 | 3,345.12 x 2,090.34 um, 6.99 mm2 | run09 |
| Utilization | 62% | 33.3%: open | run09, own check |
| Cells | about 95,000 planned | 28,851 synthesized, 47,806 placed; 1,019,283 um2 of cells after routing | run09 |
| Routing DRC and antennas | none | 0 router violations, antennas pass, DRC pass | run09 sign-off |
| LVS | clean | pass | run09 sign-off |
| Coverage | 90% of lines and branches | 98.9% lines, 98.3% branches | run09 sign-off |
| Mutants | at least 85%, control 70% | 96.7%, control 90% | run09 sign-off |

## Running it

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the reference model's self-checks, the unit tests, the sign-off
command's lock, design, bench, coverage and mutant checks, the full-size
flow through placement with the early constraint checks and the floorplan
check, then the flow through detailed routing, the routed ECO and GDS with
sign-off's routing, antenna, slack and electrical checks (`make ci-layout`),
the hand-off views (`make views`), equivalence of the final netlist to the
RTL and the reset X-check. It ends with a line counting passed and failed
steps. A miss fails CI unless `signoff/pending` lists it.

Other targets: `make gds` builds the layout under `build/`, restarting from
the first stage whose inputs changed; `make views` writes the abstract LEF,
the netlist, the SDC, and SPEF and a timing model for each corner;
`make signoff` runs the whole sign-off and then the own checks.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD for the
pictures and the clock and supply checks, KLayout, Python 3 and the IHP SG13G2
kit under `$PDK_ROOT`.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the plan with its derived budgets, the design-review table |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its twelve runs |
| `model/`, `tests/` | the reference model, the case generator and its cases, unit tests |
| `constraints/` | one SDC per mode (func, mbist, shift) |
| `flow/`, `Makefile` | one Tcl script per stage of the layout flow |
| `tools/` | everything that names a particular tool |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and the sign-off figures (`signoff.csv`, written by `make signoff`) |
