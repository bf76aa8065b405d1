#!/usr/bin/env python3
"""Flow timing against sign-off's, path by path, on the worst setup and hold endpoints of each mode and corner.

The endpoints are sign-off's worst (from its timing check's slack table) and the flow's own worst. Each is timed
twice by timing_correlation.tcl: as the flow does, and as sign-off does on sign-off's extraction. The sign-off
side must give sign-off's own slack at every endpoint within a picosecond, or the comparison fails. An endpoint
whose path is bound by a path exception (set_max_delay on the crossings and the reset) is left out and listed,
since sign-off's slack table times it otherwise.

Seen to fail on a sign-off slack table with one endpoint's setup slack raised by 5 ps, and on a sign-off folder
without the mode's timing folder.
"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CORNER_FOLDERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
AGREE_PS = 1.0

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", file=sys.stderr)


def signoff_slacks(folder):
    """Worst slack of each endpoint, by max and min, from sign-off's slack table."""
    path = os.path.join(folder, "sta.tsv")
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}: slack line with {len(fields)} fields: {line[:80]!r}")
            delay, kind, value, endpoint = fields[1], fields[2], float(fields[4]), fields[5]
            if delay not in slacks:
                raise ValueError(f"{path}: unknown delay {delay!r}")
            known = slacks[delay].get(endpoint)
            if known is None or value < known[0]:
                slacks[delay][endpoint] = (value, kind)
    if not slacks["max"] or not slacks["min"]:
        raise ValueError(f"{path}: no setup or no hold slacks")
    return slacks


POINT = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)([v^])\s+(\S+)(?:\s+\((.*)\))?\s*$")
LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)?\s*(.*?)\s*$")


def parse_path(text, where):
    """Slack and its parts, in ps, from one path of report_checks -format full_clock_expanded."""
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    if not start:
        return None
    startpoint = start.group(1)
    group = re.search(r"^Path Group: (.*)$", text, re.M)
    ps = 1000.0
    figures = {"launch": 0.0, "capture": 0.0, "crpr": 0.0, "margin": 0.0, "uncertainty": 0.0, "cell": 0.0,
               "net": 0.0, "cap_ff": 0.0, "slack": None}
    section = "launch"
    edge = 0.0
    previous = None
    data = False
    last_time = None
    for line in text[start.start():].splitlines():
        point = POINT.match(line)
        if point:
            numbers = [float(value) for value in point.group(1).split()]
            pin = point.group(3)
            delay, time = numbers[-2], numbers[-1]
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if section == "launch":
                if not data and instance == startpoint:
                    data = True
                    figures["launch"] = (time - edge) * ps
                elif data:
                    if previous == instance and "/" in pin:
                        figures["cell"] += delay * ps
                    else:
                        figures["net"] += delay * ps
                    if len(numbers) == 4:
                        figures["cap_ff"] += numbers[0]
                previous = instance
            else:
                last_time = time
            continue
        if "data arrival time" in line and section == "launch":
            section = "capture"
            edge = 0.0
            continue
        if line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            figures["slack"] = float(line.split()[0]) * ps
            break
        other = LINE.match(line)
        if not other or other.group(2) is None:
            continue
        delay, time, what = float(other.group(1)), float(other.group(2)), other.group(3)
        if what.startswith("clock ") and what.endswith("edge)"):
            edge = time
        elif what == "clock source latency" or what.startswith("clock network delay"):
            if section == "capture":
                last_time = time
        elif what == "clock uncertainty":
            figures["uncertainty"] = delay * ps
        elif what == "clock reconvergence pessimism":
            figures["crpr"] = delay * ps
        elif section == "capture" and (what.startswith(("library ", "max_delay", "min_delay"))
                                       or what == "output external delay"):
            figures["margin"] = delay * ps
    if not data:
        raise ValueError(f"{where}: no point of the startpoint {startpoint}")
    if section == "capture" and last_time is not None:
        figures["capture"] = (last_time - edge) * ps
    figures["group"] = group.group(1).strip() if group else ""
    missing = [name for name, value in figures.items() if value is None]
    if missing:
        raise ValueError(f"{where}: path without {', '.join(missing)}")
    return figures


def listed_paths(path):
    text = open(path).read()
    sections = re.split(r"^ENDPOINT (max|min) (\S+)\n", text, flags=re.M)
    if len(sections) < 3:
        raise ValueError(f"{path}: no endpoints")
    paths = {}
    for at in range(1, len(sections), 3):
        delay, endpoint, body = sections[at], sections[at + 1], sections[at + 2]
        paths[(delay, endpoint)] = parse_path(body, f"{path} {endpoint}")
    return paths


def worst_endpoints(path, count):
    found = []
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[-1] in ("(MET)", "(VIOLATED)"):
            found.append((float(fields[-2]), fields[0]))
    if not found:
        raise ValueError(f"{path}: no endpoints")
    return [name for _, name in sorted(found)[:count]]


def run_side(args, side, mode, corner, endpoints, tag):
    out = os.path.join(args.out, f"{side}_{mode}_{corner}{tag}")
    os.makedirs(out, exist_ok=True)
    listing = os.path.join(out, "endpoints.txt")
    with open(listing, "w") as handle:
        for delay, endpoint in endpoints:
            handle.write(f"{delay} {{{endpoint}}}\n")
    if side == "flow":
        spef = f"{args.flow_spef}.{corner}.spef"
    else:
        spef = os.path.join(args.signoff, "parasitics", f"{CORNER_FOLDERS[corner]}.spef")
    environment = dict(os.environ, CORR_SIDE=side, CORR_MODE=mode, CORR_CORNER=corner, CORR_OUT=out,
                       CORR_SPEF=spef, CORR_ODB=args.odb, CORR_DEF=args.def_file, CORR_ENDPOINTS=listing, CORR_COUNT=str(args.count),
                       CORR_REREAD="0" if args.no_reread else "1",
                       NUM_THREADS=str(args.threads))
    log = os.path.join(out, "session.log")
    command = shlex.split(args.run if side == "flow" else args.signoff_run) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "timing_correlation.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or "timing_correlation: " + f"{side} {mode} {corner} done" not in open(log).read():
        raise RuntimeError(f"{side} {mode} {corner}: session failed, see {log}")
    return out


def compare(args, mode, corner):
    folder = os.path.join(args.signoff, "timing", mode, CORNER_FOLDERS[corner])
    reference = signoff_slacks(folder)
    endpoints = []
    for delay in ("max", "min"):
        worst = sorted(reference[delay].items(), key=lambda item: item[1][0])[:args.count]
        endpoints += [(delay, endpoint) for endpoint, _ in worst]

    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        flow_job = pool.submit(run_side, args, "flow", mode, corner, endpoints, "")
        signoff_job = pool.submit(run_side, args, "signoff", mode, corner, endpoints, "")
        flow_out, signoff_out = flow_job.result(), signoff_job.result()
    flow_paths = listed_paths(os.path.join(flow_out, f"flow_{mode}_{corner}_listed.txt"))
    signoff_paths = listed_paths(os.path.join(signoff_out, f"signoff_{mode}_{corner}_listed.txt"))

    # The flow's own worst endpoints that sign-off's list leaves out
    extra = []
    for delay in ("max", "min"):
        for endpoint in worst_endpoints(os.path.join(flow_out, f"flow_{mode}_{corner}_worst_{delay}.txt"), args.count):
            if (delay, endpoint) not in flow_paths:
                extra.append((delay, endpoint))
    if extra:
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            flow_job = pool.submit(run_side, args, "flow", mode, corner, extra, "_extra")
            signoff_job = pool.submit(run_side, args, "signoff", mode, corner, extra, "_extra")
            flow_extra, signoff_extra = flow_job.result(), signoff_job.result()
        flow_paths.update(listed_paths(os.path.join(flow_extra, f"flow_{mode}_{corner}_listed.txt")))
        signoff_paths.update(listed_paths(os.path.join(signoff_extra, f"signoff_{mode}_{corner}_listed.txt")))

    rows = []
    excepted = []
    for key in endpoints + extra:
        delay, endpoint = key
        flow, signoff = flow_paths.get(key), signoff_paths.get(key)
        if flow is None or signoff is None:
            fail(f"{mode} {corner} {delay} {endpoint}: no path on the {'flow' if flow is None else 'sign-off'} side")
            continue
        a, b = flow, signoff
        official = reference[delay].get(endpoint)
        if official is None:
            fail(f"{mode} {corner} {delay} {endpoint}: not in sign-off's slack table")
            continue
        if abs(b["slack"] - official[0] * 1000) > AGREE_PS and b["group"] == "path delay":
            excepted.append(f"{mode} {corner} {delay} {endpoint}: bound by a path exception here "
                            f"({b['slack']:.1f} ps), {official[0] * 1000:.1f} ps in sign-off's table")
            continue
        if abs(b["slack"] - official[0] * 1000) > AGREE_PS:
            fail(f"{mode} {corner} {delay} {endpoint}: the sign-off side gives {b['slack']:.1f} ps, sign-off "
                 f"{official[0] * 1000:.1f} ps")
        rows.append((delay, endpoint, official[1], key in extra, a, b))
    return rows, excepted


def table(rows, mode, corner):
    lines = [f"{mode} {corner}: {len(rows)} endpoints (* the flow's own worst, not among sign-off's)",
             f"{'':4} {'slack so':>9} {'flow-so':>8} {'launch':>7} {'capture':>8} {'crpr':>6} {'margin':>7} "
             f"{'cell':>7} {'net':>7} {'cap %':>6}  endpoint (ps; differences flow - sign-off)"]
    for delay, endpoint, kind, extra, a, b in sorted(rows, key=lambda row: (row[0], row[5]["slack"])):
        difference = {name: a[name] - b[name] for name in a if name != "group"}
        cap = 100.0 * difference["cap_ff"] / b["cap_ff"] if b["cap_ff"] else 0.0
        lines.append(f"{delay:4} {b['slack']:9.1f} {difference['slack']:8.1f} {difference['launch']:7.1f} "
                     f"{difference['capture']:8.1f} {difference['crpr']:6.1f} {difference['margin']:7.1f} "
                     f"{difference['cell']:7.1f} {difference['net']:7.1f} {cap:6.1f}  "
                     f"{'*' if extra else ' '}{endpoint} ({kind})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", default="", help="the flow's database; without it the flow side reads the DEF too")
    parser.add_argument("--flow-spef", required=True, help="stem of the flow's corner files (STEM.slow.spef)")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the same layout as DEF, for the sign-off side")
    parser.add_argument("--run", required=True, help="command that runs a layout-tool script (the flow side)")
    parser.add_argument("--signoff-run", required=True, help="command that runs an OpenROAD script (the sign-off side)")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--no-reread", action="store_true",
                        help="flow side: constraints only before the extraction, as final.tcl did up to run19")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    report = []
    summary = []
    jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = {job: pool.submit(compare, args, *job) for job in jobs}
        for job in jobs:
            try:
                rows, excepted = results[job].result()
            except (OSError, ValueError, RuntimeError, KeyError, IndexError) as error:
                fail(f"{job[0]} {job[1]}: {error}")
                continue
            report += table(rows, *job) + [f"left out: {line}" for line in excepted] + [""]
            for delay in ("max", "min"):
                own = [row for row in rows if row[0] == delay and not row[3]]
                if not own:
                    fail(f"{job[0]} {job[1]} {delay}: no endpoints compared")
                    continue
                worst = max(own, key=lambda row: abs(row[4]["slack"] - row[5]["slack"]))
                gap = worst[4]["slack"] - worst[5]["slack"]
                first = min(own, key=lambda row: row[5]["slack"])
                summary.append(f"{job[0]:5} {job[1]:4} {'setup' if delay == 'max' else 'hold':5} "
                               f"worst sign-off {first[5]['slack']:8.1f} ps, flow {first[4]['slack']:8.1f} ps; "
                               f"largest |flow - sign-off| {abs(gap):6.1f} ps ({gap:+.1f}) at {worst[1]}")
    text = ["Summary over sign-off's worst endpoints (ps)"] + summary + [""] + report
    with open(os.path.join(args.out, "correlation.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(["Summary over sign-off's worst endpoints (ps)"] + summary))
    if failures:
        print(f"timing_correlation: {len(failures)} failures", file=sys.stderr)
        return 1
    print(f"timing_correlation: {len(jobs)} mode and corner pairs compared, report in {args.out}/correlation.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
