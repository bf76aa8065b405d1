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
  smaller die: release 1.5, run s1g.

![Routed layout of run20 (pcl), cells and macros](runs/run20_final_layout_small.png)

## Targets and results

| Target | Specification | pcl (run20) | pcl-eco1 (eco3u) | pcl-s1 (s1g) |
|---|---|---|---|---|
| Throughput | at least 124 Mpps | 124.97 Mpps | 124.97 Mpps | 124.97 Mpps |
| Latency | 17 cycles, fixed | 17, every header | 17, every header | 17, every header |
| Packet clock, setup at slow / hold at fast | 8.0 ns | +0.120 / +0.112 ns | +0.029 / +0.061 ns | +0.163 / +0.093 ns |
| Clock insertion delay, slow | at most 3.0 ns | 1.95 to 2.38 ns | 1.95 to 2.47 ns | 1.46 to 1.91 ns |
| Clock skew, slow / fast | at most 0.6 ns | 0.430 / 0.213 ns | 0.522 / 0.281 ns | 0.455 / 0.216 ns |
| Port budgets | hdr 3.2, vd 4.0, fd 3.6, AHB 6.25 ns | met | met | met |
| Peak power, typical corner | from the sustained run | 335.3 mW | 336.1 mW | 202.9 mW |
| Static IR drop | at most 1.6% at peak | 0.40% | 0.40% | 0.28% |
| Supply EM, worst element | under half the LEF limit at 1.25 x peak (aim 0.9) | 0.997 | 0.997 | 0.916 |
| Outline, 1.6:1 | pcl at most 5.6 mm2, pcl-s1 at most 3.36 mm2 | 5.597 mm2 | 5.597 mm2 | 3.354 mm2 |
| Utilization | 62% (59 to 65%) | 61.2% | 61.5% | 61.8% |
| Synthesized cells, sign-off's count | pcl 58,000, pcl-s1 40,000 at most | 28,851 | 28,935 | 20,506 |
| ECO goals | cells added 300, nets rerouted 600 at most | | 334, 1,503 (open) | |
| Routing, antennas, DRC, LVS | clean | clean | clean | clean |
| Kit's extra DRC rules, density maxima | clean | extra DRC on run19, density not run | extra DRC clean, density not run | both clean |
| Coverage, lines / branches | at least 90% | 98.9 / 98.3% | 98.9 / 98.4% | 98.5 / 97.8% |
| Mutants, default draw / control | at least 85% / 70% | 96.7 / 90% | 96.7 / 90% | 96.7 / 90% |

pcl's figures come from run20, built from the flow of commit 0224562 and
signed off at 42073e5 (runs/run20_correlation.rst); pcl-eco1's from eco3u,
built from commit 972534f (runs/eco3_yellow_count.rst, Before and after);
pcl-s1's from run s1g, release 1.5, built and signed off from commit cf6b873
on a fresh clone (doc/release.rst, Release 1.5; runs/s1_03_policer_margin.rst).
The sign-off figures of each level are in `runs/signoff.csv`.

## Status

Closed:

- Release 1.5 (pcl-s1, run s1g, commit cf6b873): on a fresh clone beside
  the lock, `make signoff NUM_THREADS=8` (80 minutes) gave SIGNOFF PASS pcl,
  SIGNOFF OPEN pcl-eco1 on its two listed goals alone and SIGNOFF PASS
  pcl-s1, every own check passing on each and each DEF byte for byte (pcl
  55451a61, pcl-eco1 5541ed3e, pcl-s1 b1a2cc88). `signoff run
  signoff/pcl-s1.toml --release` then gave SIGNOFF PASS pcl-s1 (31 passed,
  lock and record among them).
- pcl: `signoff run signoff/pcl.toml` ends in SIGNOFF PASS in the func,
  mbist and shift modes at the slow, typical and fast corners, and the seven
  own checks pass (scan shift through all 16 chains, X-propagation, clock
  tree with the trunk rule, supply EM, TopMetal2 spacing, utilization,
  equivalence). Release 1.2's DEF rebuilds byte for byte on the release 1.5
  clone.
- pcl-s1: SIGNOFF PASS with its locked outline goal of 3.36 mm2 (3.354 mm2),
  setup +0.163 ns against the project's margin of +0.100 ns (s1d had
  +0.043 ns), and the seven own checks. Its sixteenth scan chain ends on the
  named register `u_ahb.req_write`, which its scan-out crossing entry names
  alone. Its views are made by `make views BLOCK=pcl-s1` and checked as
  pcl's, and the integration notes and the supply EM report have its
  sections. The kit's extra DRC rules mark nothing on s1g, and every
  maximum-density rule passes (TopMetal1 at 65.93% of the block against 70%).
- pcl-eco1: release 1.4's DEF rebuilds byte for byte, SIGNOFF OPEN on the
  two goals below alone, 7 own checks passing.
- The bench: the twelve runs of sign-off and the directed runs root9, wrap
  and carries pass at two slices and at one; sign-off's mutant draws with
  seeds 2 and 3 pass the bar of 85% on pcl and pcl-s1 (runs/mutant_draws.rst).
  Of the eleven survivors judged equivalent, the equivalence checker proves
  the AHB address-phase mutant equal under AHB-Lite (`make mutant-equiv`);
  for the other nine the proof fails at the module or is undecided at the
  top, no legal input shows them, and they stay equivalent by reading only.
- CI (`.ci/run` on a fresh clone with an empty HOME): on 3228a26, whose code
  is the head's, 26 of 26 steps passed in 27.3 minutes, within the aim of
  30, and rebuilt the DEFs of pcl, pcl-eco1 and pcl-s1 byte for byte; on
  c242fc2, 25 of 25 in 25.4 minutes (runs/ci_times.rst; a5ff97c took 32.0).

Open:

- pcl-eco1 (release 1.4) is SIGNOFF OPEN on two of the ECO's goals, missed
  by all three attempts and listed in `signoff/pending`: cells_added 334
  against 300 and nets_rerouted 1,503 against 600. Its setup of +0.029 ns
  misses the ECO's aim of +0.100 ns.
- The aim of 0.9 for supply EM is missed on pcl and pcl-eco1 (0.997) and on
  pcl-s1 (0.916, a row stack; s1d had 0.885). The limit of 1.0 is met.
- The block is not filled, so the minimum-density rules are left to the
  chip's fill; on s1g every routing layer is under the block minimum of 35%
  and Metal2 to Metal5 have windows under 25%.

Not run: the kit's density rules on pcl and pcl-eco1, the kit's extra DRC
rules on run20 (sign-off leaves them out above 10,000 cells; they were run on
their own on release 1.3's and 1.4's layouts and on pcl-s1's s1d and s1g),
and gate-level simulation of the directed runs. The weak spots of each level
are listed in [doc/release.rst](doc/release.rst), Weak spots, and the
release history 1.0 to 1.5 with what was run on each release is in the same
note.

## Building and signing off

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the model and unit tests, sign-off's lock, design, bench, coverage and
mutant checks on pcl and pcl-s1, the directed runs at two slices and at one,
the reset X-check, the full-size flow of pcl and of pcl-s1 through detailed
routing and GDS with the early sign-off, the floorplan check and sign-off's
routing, antenna, slack and electrical checks, pcl's and pcl-s1's layout and
timing views and the equivalence of pcl's last netlist to the RTL, and the YELLOW_COUNT ECO (its
patched bench, its synthesis and equivalence, its layout and checks). Each
step's log is in `build/ci`; the last line counts passed and failed steps. A
miss fails CI unless `signoff/pending` lists it.

To rebuild and judge every level from the committed files, with `$PDK_ROOT`
and `$FLOW_HOME` set:

    make signoff NUM_THREADS=8                # pcl, pcl-eco1 and pcl-s1, each to GDS, sign-off and own checks
    make gds BLOCK=pcl-s1 NUM_THREADS=8       # one level's layout, in build/pcl-s1
    make signoff-block BLOCK=pcl-s1           # one level's sign-off and own checks
    make views RUN_NAME=run20                 # pcl's hand-off views, checked (doc/release.rst)
    make views BLOCK=pcl-s1 RUN_NAME=s1g      # release 1.5's views, after make signoff-block BLOCK=pcl-s1
    make extra-drc BLOCK=pcl-s1               # the kit's extra DRC rules alone, on a copy of the layout
    make density BLOCK=pcl-s1                 # the kit's density rules, tabled by scripts/density_report.py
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
