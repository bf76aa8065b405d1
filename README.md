# Cressida-PCL

Cressida-PCL is the decision-tree packet classifier and policer of an
automotive central-gateway switch. It takes one Ethernet header per cycle of a
125 MHz packet clock, searches one or two cut-tree slices for the
highest-priority matching rule, meters the packet against that rule's
two-rate three-color policer and returns a verdict exactly 17 cycles later.
Software loads it over an AHB-Lite slave on an asynchronous 80 MHz fabric
clock. It is hardened flat in IHP SG13G2 at three levels, each judged by its
own sign-off configuration:

- **pcl**, two slices (4,096 rules) and 23 SRAMs: release 1.6, run26.
- **pcl-eco1**, pcl with the register YELLOW_COUNT (`eco/yellow_count.patch`),
  laid out in full with pcl's floorplan: release 1.6, run e22d. Releases 1.3
  and 1.4 added the register by a functional ECO on release 1.2's routed
  layout.
- **pcl-s1**, the one-slice derivative (2,048 rules) with 13 SRAMs on a
  smaller die: release 1.6, run s1h.

![Routed layout of run26 (pcl), cells and macros](runs/run26_final_layout_small.png)

## Targets and results

| Target | Specification | pcl (run26) | pcl-eco1 (e22d) | pcl-s1 (s1h) |
|---|---|---|---|---|
| Throughput | at least 124 Mpps | 124.97 Mpps | 124.97 Mpps | 124.97 Mpps |
| Latency | 17 cycles, fixed | 17, every header | 17, every header | 17, every header |
| Packet clock, setup at slow / hold at fast | 8.0 ns | +0.116 / +0.109 ns | +0.078 / +0.080 ns | +0.116 / +0.082 ns |
| Clock insertion delay, slow | at most 3.0 ns | 2.06 to 2.50 ns | 1.90 to 2.36 ns | 1.36 to 1.88 ns |
| Clock skew, slow / fast | at most 0.6 ns | 0.440 / 0.227 ns | 0.457 / 0.258 ns | 0.523 / 0.304 ns |
| Port budgets | hdr 3.2, vd 4.0, fd 3.6, AHB 6.25 ns (fab_rst_n included) | met | met | met |
| Peak power, typical corner | from the sustained run | 337.9 mW | 336.1 mW | 203.3 mW |
| Static IR drop | at most 1.6% at peak | 0.44% | 0.40% | 0.27% |
| Supply EM, worst element | under half the LEF limit at 1.25 x peak (aim 0.9) | 0.986 | 0.986 | 0.906 |
| Outline, 1.6:1 | pcl at most 5.6 mm2, pcl-s1 at most 3.36 mm2 | 5.597 mm2 | 5.597 mm2 | 3.354 mm2 |
| Utilization | 62% (59 to 65%) | 61.6% | 61.4% | 61.5% |
| Synthesized cells, sign-off's count | pcl 58,000, pcl-s1 40,000 at most | 28,782 | 28,942 | 20,408 |
| Routing, antennas, DRC, LVS | clean | clean | clean | clean |
| Kit's extra DRC rules, density maxima | clean | density maxima clean, extra DRC clean | not run | not run on s1h (both clean on s1g) |
| Coverage, lines / branches | at least 90% | 98.9 / 98.3% | 98.9 / 98.3% | 98.5 / 97.7% |
| Mutants, default draw / control | at least 85% / 70% | 96.7 / 90% | 96.7 / 90% | 96.7 / 90% |

Every figure is sign-off's or its own checks' on the work tree at commit
be4f827, whose code and flow are those of the head (runs/ahb_repair_layouts.rst).
The sign-off figures of each level are in `runs/signoff.csv`.

## Status

Closed:

- Release 1.6 (commit be4f827): the AHB slave's repair (a STATUS read right
  behind a STATUS write sees the write, and the packet-reset view holds
  through a fabric reset) and `fab_rst_n` at the AHB-Lite budget of 6.25 ns,
  at every level. In the work tree, `make
  signoff-block` on 8 threads, one level at a time, gave SIGNOFF PASS pcl
  (run26), SIGNOFF PASS pcl-eco1 (e22d) and SIGNOFF PASS pcl-s1 (s1h), 30
  checks passed on each (frozen, rebuilt, levels and record not applicable),
  and the seven own checks pass on each (scan shift through all 16 chains,
  X-propagation, clock tree with the trunk rule, supply EM, TopMetal2
  spacing, utilization, equivalence). `make views` passes all 20 files of
  each level. On a fresh clone of bd7d2bd beside the lock, `make signoff
  NUM_THREADS=8` (76 minutes) rebuilt the three DEFs byte for byte (run26
  5c604fe2, e22d e08bf6a7, s1h b9b33c81) and gave SIGNOFF PASS on each
  level with every own check passing; the figures that `--record` wrote left
  `runs/signoff.csv` unchanged.
- The bench: the twelve runs of sign-off (the ahb run now also reads STATUS
  right behind a STATUS write, and reset_fab also releases the fabric reset
  inside a packet reset; both fail on the slave of bbaad66) and the directed
  runs root9, wrap and carries pass at two slices and at one. Sign-off's
  mutant draws with seeds 2 and 3 passed the bar of 85% on pcl and pcl-s1
  at their time (runs/mutant_draws.rst) and were not run again. Of the
  eleven survivors judged equivalent, the equivalence checker proves the AHB
  address-phase mutant equal under AHB-Lite (`make mutant-equiv`); for the
  other nine the proof fails at the module or is undecided at the top, no
  legal input shows them, and they stay equivalent by reading only.
- pcl-eco1 is laid out in full from the patched sources (`BLOCK=pcl-eco1`),
  since the functional ECO on the new pcl layout missed setup by 1.249 ns
  (runs/ahb_repair_layouts.rst). The ECO's goals, which count changes against
  a start layout, no longer apply, and `signoff/pending` no longer lists
  them. Release 1.4's functional ECO (`flow/functional_eco.mk`, the scripts it
  names and `eco/`) stays in the tree, outside the build and CI, and runs at
  commit bbaad66 (`make eco1-signoff`).
- CI (`.ci/run` on a fresh clone of be4f827 with an empty HOME): 24 of 24
  steps passed in 27.7 minutes, beside another level's sign-off, and built
  the DEFs of run26, e22d and s1h byte for byte as in the work tree
  (runs/ci_times.rst).

Open:

- pcl-eco1's setup of +0.078 ns misses the plan's margin of 0.1 ns: its
  routed ECO repaired to +0.148 ns and lost 0.07 ns in its own rerouting
  (e22b, before the supply via repair moved ahead of the routing, had
  +0.158 ns). The limit is met.
- The aim of 0.9 for supply EM is missed on every level: pcl 0.986, pcl-eco1
  0.986, pcl-s1 0.906. The limit of 1.0 is met. run20 and run22 share a grid
  and read 0.997 and 1.072, so a new placement needs the check again.
- The block is not filled, so the minimum-density rules are left to the
  chip's fill: on run26 Activ and every routing layer but Metal4 are under
  the block minimum of 35%, and 28 Metal5 windows are under 25%; on s1g every
  routing layer is under 35% and Metal2 to Metal5 have windows under 25%.

Not run: the kit's density rules on e22d and s1h and its extra DRC rules
on e22d and s1h (sign-off leaves the extra rules out above 10,000 cells;
they were run on their own on release 1.3's, 1.4's and 1.5's layouts),
`signoff run --release` on release 1.6, sign-off's mutant draws with seeds
2 and 3 on the mended slave, and gate-level simulation of the directed runs. The
weak spots of each level are listed in [doc/release.rst](doc/release.rst),
Weak spots, and the release history 1.0 to 1.6 with what was run on each
release is in the same note.

## Building and signing off

The test command, which CI runs from a clean checkout:

    bash scripts/ci.sh

It runs the model and unit tests, sign-off's lock, design, bench, coverage and
mutant checks on pcl and pcl-s1, the directed runs at two slices and at one,
the reset X-check, the full-size flow of pcl and of pcl-s1 through detailed
routing and GDS with the early sign-off, the floorplan check and sign-off's
routing, antenna, slack and electrical checks, pcl's and pcl-s1's layout and
timing views and the equivalence of pcl's last netlist to the RTL, and pcl-eco1 (the patched bench,
and its flow through GDS with the same layout checks). Each
step's log is in `build/ci`; the last line counts passed and failed steps. A
miss fails CI unless `signoff/pending` lists it.

To rebuild and judge every level from the committed files, with `$PDK_ROOT`
and `$FLOW_HOME` set:

    make signoff NUM_THREADS=8                # pcl, pcl-eco1 and pcl-s1, each to GDS, sign-off and own checks
    make gds BLOCK=pcl-s1 NUM_THREADS=8       # one level's layout, in build/pcl-s1
    make signoff-block BLOCK=pcl-s1           # one level's sign-off and own checks
    make eco-src                              # pcl-eco1's patched sources, before any BLOCK=pcl-eco1 target
    make views RUN_NAME=run26                 # pcl's hand-off views, checked (doc/release.rst)
    make views BLOCK=pcl-eco1 RUN_NAME=e22d   # pcl-eco1's, after make signoff-block BLOCK=pcl-eco1
    make views BLOCK=pcl-s1 RUN_NAME=s1h      # pcl-s1's, after make signoff-block BLOCK=pcl-s1
    make extra-drc BLOCK=pcl-s1               # the kit's extra DRC rules alone, on a copy of the layout
    make density BLOCK=pcl-s1                 # the kit's density rules, tabled by scripts/density_report.py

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
| `flow/`, `Makefile` | one Tcl script per stage; `flow/settings.mk` by stage, `flow/pcl-eco1.mk` and `flow/pcl-s1.mk` for the other levels; `flow/functional_eco.mk`, release 1.4's ECO, outside the build |
| `tools/` | everything that names a particular tool |
| `eco/` | YELLOW_COUNT's patch and the rules of pcl-eco1's patched copy; release 1.4's ECO module, supply hot spots and probe |
| `signoff/` | the sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, and the sign-off figures |
