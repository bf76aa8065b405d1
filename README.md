# Cressida-PCL

Cressida-PCL is the decision-tree packet classifier and policer of an
automotive central-gateway switch. It takes one Ethernet header per cycle of a
125 MHz packet clock, searches two cut-tree slices for the highest-priority
matching rule, meters the packet against that rule's two-rate three-color
policer and returns a verdict exactly 17 cycles later. It is hardened flat in
IHP SG13G2 with 23 SRAM macros; software loads it over an AHB-Lite slave on an
asynchronous 80 MHz fabric clock.

![Placed layout of run06](runs/run06_placed_layout.png)

## Status

The design is not signed off. The figures below come from the whole sign-off
run on the routed layout of run06 (flow of commit 385a6ba, RTL of commit
c8b03f5); that run was stopped during the DRC deck, so drc, goals, faults and
record have no verdict. RTL changes after it (the AHB answer's error flag and
the staged-piece writes) are not yet in a routed layout. RTL freeze is not
declared.

Closed: the bench's twelve runs, mutants (both draws), coverage (lines 98.7%,
branches 98.1%), gate-level simulation, equivalence, rtl, structure and
crossings, setup and hold in every mode and corner, clocks, power, static IR
drop, LVS, placement, macros and grid.

Open: one Metal2 spacing marker and one antenna net in run06's routing, slew
over the limit at 22 memory BIST-enable pins, supply electromigration of the
row via stacks near the north taps (2.44 times the derated limit in run06), the
specification's 62% utilization (31%, because the logic came out at 28,861
cells against about 95,000 planned and the macro columns set the outline),
and the KLayout DRC deck. Fixes for the first three and a denser via-stack
pitch (1.63 times) have been tried in later runs but are not in the committed
flow. The design-review table lists every finding with what covers it.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | at least 124 Mpps | 124.98 Mpps | bench workload |
| Latency | 17 cycles, fixed | 17, every header | every bench run |
| Packet clock | 8.0 ns at the slow corner | setup and hold met, 63 of 63 slack items | run06 sign-off |
| Clock insertion delay | at most 3.0 ns | 1.91 to 2.30 ns slow | run06, own clock check |
| Clock skew | at most 0.6 ns | 0.386 ns slow, 0.157 ns fast | run06, own clock check |
| Port budgets | hdr 3.2, vd 4.0, fd 3.6, AHB 6.25 ns | sdc and slack pass | run06 sign-off |
| Static IR drop | at most 1.6% at peak | pass | run06 sign-off |
| Supply electromigration | under half the LEF limit at 1.25 x peak | 2.44 x on row via stacks: open | run06, own EM check |
| Outline | at most 7 mm2, 1.6:1 | 3,345.12 x 2,090.34 um, 6.99 mm2 | run06 |
| Utilization | 62% | 31%: open | run06, own check |
| Cells | about 95,000 planned | 28,861 synthesized, NUM_SLICES = 2 | synthesis at c8b03f5 |
| Routing DRC and antennas | none | 2 Metal2 markers, 1 antenna net: open | run06 sign-off |
| LVS | clean | pass | run06 sign-off |

## Running it

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the reference model's self-checks, the unit tests, the sign-off
command's lock, design and bench checks, the full-size flow through placement,
the early constraint checks on the placed design and the floorplan check, and
ends with a line counting passed and failed steps. `make place` builds the
layout through detailed placement under `build/`; stages restart from the first
one whose inputs changed.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the synthesis, place-and-route, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD for the
pictures, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`.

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
| `runs/` | the runs table and a record of each run that decided something |
