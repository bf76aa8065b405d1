# Cressida-PCL

Cressida-PCL is the decision-tree packet classifier and policer of an
automotive central-gateway switch. It takes one Ethernet header per cycle of a
125 MHz packet clock, searches one or two cut-tree slices for the
highest-priority matching rule, meters the packet against that rule's
two-rate three-color policer and returns a verdict exactly 17 cycles later.
Software loads it over an AHB-Lite slave on an asynchronous 80 MHz fabric
clock. It is hardened flat in IHP SG13G2 at three levels, each judged by its
own sign-off configuration:

- **pcl**, two slices (4,096 rules) and 23 SRAMs: release 1.2, run20.
- **pcl-eco1**, pcl with the register YELLOW_COUNT added by a functional ECO
  on release 1.2's routed layout: release 1.4, run eco3u.
- **pcl-s1**, the one-slice derivative (2,048 rules) with 13 SRAMs on a
  smaller die: run s1d, not yet released.

![Routed layout of run20 (pcl), cells and macros](runs/run20_final_layout_small.png)

## Targets and results

| Target | Specification | pcl (run20) | pcl-eco1 (eco3u) | pcl-s1 (s1d) |
|---|---|---|---|---|
| Throughput | at least 124 Mpps | 124.98 Mpps | 124.98 Mpps | 124.98 Mpps |
| Latency | 17 cycles, fixed | 17, every header | 17, every header | 17, every header |
| Packet clock, setup at slow / hold at fast | 8.0 ns | +0.120 / +0.112 ns | +0.029 / +0.061 ns | +0.043 / +0.105 ns |
| Clock insertion delay, slow | at most 3.0 ns | 1.95 to 2.38 ns | 1.95 to 2.47 ns | 1.28 to 1.72 ns |
| Clock skew, slow / fast | at most 0.6 ns | 0.430 / 0.213 ns | 0.522 / 0.281 ns | 0.439 / 0.224 ns |
| Port budgets | hdr 3.2, vd 4.0, fd 3.6, AHB 6.25 ns | met | met | met |
| Peak power, typical corner | from the sustained run | 335.3 mW | 336.1 mW | 202.0 mW |
| Static IR drop | at most 1.6% at peak | 0.40% | 0.40% | 0.31% |
| Supply EM, worst element | under half the LEF limit at 1.25 x peak (aim 0.9) | 0.997 | 0.997 | 0.885 |
| Outline, 1.6:1 | pcl at most 5.6 mm2; pcl-s1's goal not yet locked | 5.597 mm2 | 5.597 mm2 | 3.354 mm2 |
| Utilization | 62% (59 to 65%) | 61.2% | 61.5% | 61.5% |
| Synthesized cells, sign-off's count | pcl 58,000, pcl-s1 40,000 at most | 28,851 | 28,935 | 20,506 |
| ECO goals | cells added 300, nets rerouted 600 at most | | 334, 1,503 (open) | |
| Routing, antennas, DRC, LVS | clean | clean | clean | clean |
| Coverage, lines / branches | at least 90% | 98.9 / 98.3% | 98.9 / 98.4% | 98.5 / 97.8% |
| Mutants, default draw / control | at least 85% / 70% | 96.7 / 90% | 96.7 / 90% | 96.7 / 90% |

pcl's figures come from run20, built from the flow of commit 0224562 and
signed off at 42073e5 (runs/run20_correlation.rst); pcl-eco1's from eco3u,
built from commit 972534f (runs/eco3_yellow_count.rst, Before and after);
pcl-s1's from run s1d, signed off at commit 13dac67 with the settings of
f9226da (runs/s1_02_first_pass.rst). The sign-off figures of each level are
in `runs/signoff.csv`.

## Status

Closed:

- pcl: `signoff run signoff/pcl.toml` ends in SIGNOFF PASS in the func,
  mbist and shift modes at the slow, typical and fast corners, and the seven
  own checks pass (scan shift through all 16 chains, X-propagation, clock
  tree with the trunk rule, supply EM, TopMetal2 spacing, utilization,
  equivalence). On a fresh clone of commit f9226da, `make signoff` rebuilt
  release 1.2's DEF byte for byte from synthesis, with the new bench: SIGNOFF
  PASS (29 checks; lock does not apply in a clone), 7 own checks passing.
- pcl-s1: SIGNOFF PASS (30 checks) on run s1d, and the seven own checks
  pass, with supply EM at 0.885, within the aim of 0.9. On the fresh clone,
  pulled to commit 4ab0062, its layout rebuilt byte for byte (the same DEF
  as s1d's and CI's), and its sign-off ran through the same sub-make call
  that `make signoff` makes: SIGNOFF PASS (29 checks; lock does not apply in
  a clone), 7 own checks passing. Its plan was reviewed by a reviewer who
  had only the requirements and the plan (design review D1 to D11).
- pcl-eco1: on the same fresh clone, release 1.4's DEF rebuilt byte for
  byte, SIGNOFF OPEN on the two goals below (29 checks passed), 7 own checks
  passing.
- The bench: the twelve runs of sign-off and the directed runs root9, wrap
  and carries pass at two slices and at one; sign-off's mutant draws with
  seeds 2 and 3 pass the bar of 85% on pcl and pcl-s1 after the bench's
  extension (runs/mutant_draws.rst, commit 8c7cb23).
- CI (`.ci/run` on a fresh clone with an empty HOME): on a5ff97c, whose
  code is the head's, 24 of 24 steps passed in 32.0 minutes, over the aim of
  30 minutes, and rebuilt the DEFs of pcl, pcl-eco1 and pcl-s1 byte for
  byte; on f9226da the same 24 passed in 30.8 minutes beside a `make
  signoff`.

Open:

- pcl-eco1 (release 1.4) is SIGNOFF OPEN on two of the ECO's goals, missed
  by all three attempts and listed in `signoff/pending`: cells_added 334
  against 300 and nets_rerouted 1,503 against 600. Its setup of +0.029 ns
  misses the ECO's aim of +0.100 ns.
- pcl-s1's outline goal on die_area_um2 is not locked yet, so the floorplan
  check holds its outline to the specification's ceiling of 7 mm2; its
  views and release follow once it is. Its setup margin is 43 ps.
- The aim of 0.9 for supply EM is missed on pcl and pcl-eco1 (0.997).

The fresh clone's `make signoff` at f9226da judged pcl and pcl-eco1 and
then stopped at pcl-s1's floorplan, whose sub-make had taken pcl's exported
settings; commit 4ab0062 mends that, and the pcl-s1 part was run as above.
No whole `make signoff` was run after it.

Not run: the kit's density rules on any level (the block is not filled), the
kit's extra DRC rules on run20 and on pcl-s1 (sign-off leaves them out above
10,000 cells; they were run on their own on release 1.3's and 1.4's
layouts), and gate-level simulation of the directed runs. The weak spots of
each level are listed in [doc/release.rst](doc/release.rst), Weak spots, and
the release history 1.0 to 1.4 with what was run on each release is in the
same note.

## Building and signing off

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the model and unit tests, sign-off's lock, design, bench, coverage and
mutant checks on pcl and pcl-s1, the directed runs at two slices and at one,
the reset X-check, the full-size flow of pcl and of pcl-s1 through detailed
routing and GDS with the early sign-off, the floorplan check and sign-off's
routing, antenna, slack and electrical checks, pcl's views and the
equivalence of its last netlist to the RTL, and the YELLOW_COUNT ECO (its
patched bench, its synthesis and equivalence, its layout and checks). Each
step's log is in `build/ci`; the last line counts passed and failed steps. A
miss fails CI unless `signoff/pending` lists it.

To rebuild and judge every level from the committed files, with `$PDK_ROOT`
and `$FLOW_HOME` set:

    make signoff NUM_THREADS=8                # pcl, pcl-eco1 and pcl-s1, each to GDS, sign-off and own checks
    make gds BLOCK=pcl-s1 NUM_THREADS=8       # one level's layout, in build/pcl-s1
    make signoff-block BLOCK=pcl-s1           # one level's sign-off and own checks
    make views RUN_NAME=run20                 # pcl's hand-off views, checked (doc/release.rst)
    make eco1-views ECO1_RUN_NAME=eco3u       # release 1.4's views

A stage is rebuilt when the content of its inputs changes. The layout
repeats exactly only at the same thread count (8). The project needs the
sign-off command `signoff`, whose SIGNOFF PASS alone counts as signed off,
the synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), Verilator, OpenROAD for extraction,
pictures and the supply checks, KLayout with its Python module, Python 3 and
the IHP SG13G2 kit.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | the interface specification, the plan with the one-slice derivative's section, the design-review table, the integration notes, the supply EM report and the release note |
| `rtl/`, `designs/` | the SystemVerilog RTL, one module per file; pcl-s1's design description, which sets `PCL_NUM_SLICES=1` |
| `tb/`, `model/`, `tests/` | the self-checking testbench and the counter carry bench, the reference model, the case generator with its two-slice and one-slice cases, unit tests |
| `constraints/` | one SDC per mode (func, mbist, shift) |
| `flow/`, `Makefile` | one Tcl script per stage; `flow/settings.mk` by stage, `flow/pcl-s1.mk` for the derivative |
| `tools/` | everything that names a particular tool |
| `eco/` | the functional ECO's patch, its module, its supply hot spots and probe, and its make rules |
| `signoff/` | the sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and the sign-off figures |
