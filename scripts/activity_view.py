#!/usr/bin/env python3
"""Writes and checks the SAIF view of the final netlist's switching activity over a window."""

import argparse
import gzip
import json
import math
import os
import re
import sys
import zlib

STAMP = re.compile(r"Cressida-PCL (\S+): run (\S+), commit ([0-9a-f]{7,40}(?:-dirty)?)\b")
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
WINDOW_FIGURES = ("peak_from_ns", "peak_to_ns")
STATES = ("T0", "T1", "TX", "TC")

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\d+\])|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\S)")
SAIF_TOKEN = re.compile(r'[()]|"[^"]*"|(?:\\.|[^\s()\\"])+')


# Netlist

def netlist_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, select, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif select is not None:
            yield "select", select
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


def read_netlist(path, top):
    """Leaf instances of a flat structural netlist as (instance, cell, [(pin, net)]), nets by their plain names."""
    tokens = list(netlist_tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError(f"{path}: ends inside a statement")
        position += 1
        return tokens[position - 1]

    def expect(mark):
        kind, value = take()
        if (kind, value) != ("mark", mark):
            raise ValueError(f"{path}: '{mark}' expected, '{value}' found at token {position}")

    def net():
        kind, value = take()
        if kind == "number":
            return None
        if kind != "name":
            raise ValueError(f"{path}: net expected, '{value}' found at token {position}")
        if position < len(tokens) and tokens[position][0] == "select":
            value += take()[1]
        return value

    def skip_statement():
        while take() != ("mark", ";"):
            pass

    instances = []
    found = False
    while position < len(tokens):
        kind, word = take()
        if word == "module":
            found = take()[1] == top
            skip_statement()
        elif word == "endmodule":
            if found:
                break
        elif not found:
            continue
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            skip_statement()
        elif kind == "name":
            instance = take()[1]
            expect("(")
            pins = []
            while True:
                kind, value = take()
                if value == ")":
                    break
                if value == ",":
                    continue
                if value != ".":
                    raise ValueError(f"{path}: {instance}: only named connections are read, '{value}' found")
                pin = take()[1]
                expect("(")
                if tokens[position] == ("mark", ")"):
                    take()
                    continue
                if tokens[position] == ("mark", "{"):
                    take()
                    bits = []
                    while True:
                        bits.append(net())
                        if take()[1] == "}":
                            break
                    # Concatenations run from the most significant bit, and every bus of the kit's cells and
                    # SRAMs counts down to bit 0.
                    for index, bit in enumerate(bits):
                        pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
                else:
                    pins.append((pin, net()))
                expect(")")
            expect(";")
            instances.append((instance, word, [(pin, bit) for pin, bit in pins if bit is not None]))
        else:
            raise ValueError(f"{path}: unread text '{word}' at token {position}")
    if not found:
        raise ValueError(f"{path}: no module {top}")
    return instances


# SAIF

def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# read_saif found none of the cells whose names were written with escapes (g_slice\[0\]\.u_slice...) and finds
# them written plainly, so names go out as they stand. A character outside this set would need an escape, and '/'
# is taken for the divider.
SAIF_NAME = re.compile(r"[A-Za-z0-9_.$\[\]]+")


def saif_name(name):
    if not SAIF_NAME.fullmatch(name):
        raise ValueError(f"name {name!r} would need escapes, which read_saif does not undo")
    return name


def parse_saif(text):
    """Nested lists of a SAIF text, atoms as strings."""
    stack = [[]]
    for token in SAIF_TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError("more ')' than '('")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} scopes left open, so the file is cut off")
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        raise ValueError("not one SAIFILE")
    return stack[0][0]


def header(saif):
    values = {}
    for item in saif[1:]:
        if isinstance(item, list) and item and item[0] != "INSTANCE":
            values[item[0]] = item[1:]
    for key in ("DIVIDER", "TIMESCALE", "DURATION"):
        if key not in values:
            raise ValueError(f"no {key} in the header")
    return values


def timescale_ns(values):
    text = "".join(values["TIMESCALE"])
    match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", text)
    if not match:
        raise ValueError(f"unread TIMESCALE {text}")
    return int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]


def scope_of(saif, path):
    """The INSTANCE list at the given path of scope names."""
    level = saif
    for name in path:
        children = [item for item in level if isinstance(item, list) and item[:1] == ["INSTANCE"]
                    and plain(item[1]) == name]
        if len(children) != 1:
            raise ValueError(f"{len(children)} scopes named {name}")
        level = children[0]
    return level


def records(scope):
    found = {}
    for item in scope:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for record in item[1:]:
                found[plain(record[0])] = record[1:]
    return found


def record_text(name, states):
    return f"({saif_name(name)} " + " ".join(f"({state[0]} {state[1]})" for state in states) + ")"


def write_view(args):
    """SAIF of the window with each leaf cell's pins in a scope of its own, as read_saif looks them up."""
    saif = parse_saif(open(args.activity).read())
    values = header(saif)
    path = args.scope.split("/")
    scope = scope_of(saif, path)
    if any(isinstance(item, list) and item[:1] == ["INSTANCE"] for item in scope):
        raise ValueError(f"scope {args.scope} holds scopes of its own, where a flat netlist was simulated")
    nets = records(scope)
    instances = read_netlist(args.netlist, args.top)

    missing = [f"{instance}/{pin} on {net}" for instance, _, pins in instances for pin, net in pins if net not in nets]
    if missing:
        raise ValueError(f"{len(missing)} pins on nets with no activity, such as {', '.join(missing[:3])}")

    figures = [line.strip() for line in open(args.figures) if FIGURE.match(line.strip())]
    window = {FIGURE.match(line).group(1): float(FIGURE.match(line).group(2)) for line in figures}
    if any(name not in window for name in WINDOW_FIGURES):
        raise ValueError(f"{args.figures} lacks the FIGURE lines {', '.join(WINDOW_FIGURES)}")
    duration = float(values["DURATION"][0]) * timescale_ns(values)
    if abs(duration - (window["peak_to_ns"] - window["peak_from_ns"])) > 1e-3:
        raise ValueError(f"activity over {duration} ns, where the window is {window['peak_from_ns']} to "
                         f"{window['peak_to_ns']} ns")

    lines = [f"// {args.stamp}"]
    lines += [f"// {line}" for line in figures if FIGURE.match(line).group(1) in WINDOW_FIGURES]
    lines += ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{args.top}")']
    for key in ("PROGRAM_NAME", "VERSION"):
        if key in values:
            lines.append(f"({key} {' '.join(values[key])})")
    lines += [f"(DIVIDER {values['DIVIDER'][0]} )", f"(TIMESCALE {' '.join(values['TIMESCALE'])})",
              f"(DURATION {values['DURATION'][0]})"]
    lines += [f"(INSTANCE {saif_name(name)}" for name in path]
    lines.append("(NET")
    lines += [record_text(name, nets[name]) for name in sorted(nets)]
    lines.append(")")
    pins_written = 0
    for instance, _, pins in instances:
        if not pins:
            continue
        lines += [f"(INSTANCE {saif_name(instance)}", "(NET"]
        lines += [record_text(pin, nets[net]) for pin, net in pins]
        lines += [")", ")"]
        pins_written += len(pins)
    lines += [")"] * len(path) + [")"]

    with open(args.out + ".new", "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as handle:
            handle.write(("\n".join(lines) + "\n").encode())
    os.replace(args.out + ".new", args.out)
    print(f"activity_view: {os.path.basename(args.out)}, {len(nets)} nets and {pins_written} pins of "
          f"{sum(1 for _, _, pins in instances if pins)} cells over {duration:.1f} ns")


# Checks

def check_activity(path, top="pcl_top", scope="pcl_tb/dut", clocks=None, instances=None):
    """Whole gzip stream, stamp, window FIGURE lines, every record over the window and, if given, each clock's
    edges at its period and a scope for every named instance. Raises ValueError; returns the stamp."""
    try:
        with gzip.open(path, "rb") as handle:
            text = handle.read().decode()
    except (EOFError, zlib.error, gzip.BadGzipFile) as error:
        raise ValueError(f"not a whole gzip stream ({error})")
    lines = text.split("\n", 3)
    stamp = STAMP.search(lines[0]) if lines[0].startswith("//") else None
    if not stamp:
        raise ValueError(f"no stamp with run and commit in the first line: {lines[0][:100]!r}")
    if stamp.group(1) != top:
        raise ValueError(f"stamp names {stamp.group(1)}, not {top}")
    window = {}
    for line in lines[1:3]:
        match = FIGURE.match(line[3:]) if line.startswith("// ") else None
        if match:
            window[match.group(1)] = float(match.group(2))
    if sorted(window) != sorted(WINDOW_FIGURES) or window["peak_to_ns"] <= window["peak_from_ns"]:
        raise ValueError(f"lines 2 and 3 do not give the window as FIGURE {' and '.join(WINDOW_FIGURES)}")

    saif = parse_saif(re.sub(r"(?m)^//.*$", "", text))
    values = header(saif)
    if values["DIVIDER"] != ["/"]:
        raise ValueError(f"divider {values['DIVIDER']}, not /")
    ticks = int(values["DURATION"][0])
    unit = timescale_ns(values)
    span = window["peak_to_ns"] - window["peak_from_ns"]
    if abs(ticks * unit - span) > 1e-3:
        raise ValueError(f"DURATION {ticks * unit} ns, where the FIGURE lines give {span} ns")
    design = scope_of(saif, scope.split("/"))
    nets = records(design)
    cells = {}
    for item in design:
        if isinstance(item, list) and item[:1] == ["INSTANCE"]:
            cells[plain(item[1])] = records(item)
    if not nets or not cells:
        raise ValueError(f"scope {scope} has {len(nets)} nets and {len(cells)} cell scopes")
    for owner, table in [(scope, nets)] + list(cells.items()):
        for name, states in table.items():
            if not SAIF_NAME.fullmatch(name) or owner != scope and not SAIF_NAME.fullmatch(owner):
                raise ValueError(f"{owner}/{name}: a name that read_saif can't find")
            counts = {state[0]: int(state[1]) for state in states}
            if any(key not in counts for key in STATES):
                raise ValueError(f"{owner}/{name}: no {', '.join(key for key in STATES if key not in counts)}")
            if counts["T0"] + counts["T1"] + counts["TX"] != ticks or counts["TC"] < 0:
                total = counts["T0"] + counts["T1"] + counts["TX"]
                raise ValueError(f"{owner}/{name}: T0, T1 and TX add up to {total}, not the DURATION {ticks}")
    for clock, period in (clocks or {}).items():
        if clock not in nets:
            raise ValueError(f"no record of the clock {clock}")
        edges = int(dict((state[0], state[1]) for state in nets[clock])["TC"])
        if abs(edges - 2 * span / period) > 2:
            raise ValueError(f"{clock} has {edges} edges in {span} ns, not {2 * span / period:.0f} at {period} ns")
    if instances is not None:
        absent = sorted(set(instances) - set(cells))
        if absent:
            raise ValueError(f"{len(absent)} instances without a scope, such as {', '.join(absent[:3])}")
    pins = sum(len(table) for table in cells.values())
    print(f"ok   {os.path.basename(path)}: {len(nets)} nets and {pins} pins of {len(cells)} cells from "
          f"{window['peak_from_ns']} to {window['peak_to_ns']} ns, every record over the window")
    return stamp.group(0)


# Power against sign-off

POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+"
                       r"([-\d.e+]+)\s+([-\d.e+]+)")
SIGNOFF_KEYS = {"internal": "internal_power_mw", "switching": "switching_power_mw",
                "leakage": "leakage_power_mw", "total": "power_mw"}


def read_power_log(path):
    rows = {}
    annotated = None
    for line in open(path):
        match = POWER_ROW.match(line)
        if match:
            rows[match.group(1).lower()] = [1e3 * float(value) for value in match.groups()[1:]]
        match = re.match(r"^PINS (\d+) annotated of (\d+)$", line)
        if match:
            annotated = (int(match.group(1)), int(match.group(2)))
    if "total" not in rows or annotated is None:
        raise ValueError(f"{path}: no power table or no annotation count, so the power run did not end")
    return rows, annotated


def write_power_report(args):
    rows, (annotated, pins) = read_power_log(args.log)
    report = json.load(open(args.signoff))
    figures = report.get("figures", {})
    missing = [key for key in SIGNOFF_KEYS.values() if key not in figures]
    if missing:
        raise ValueError(f"{args.signoff} lacks {', '.join(missing)}")
    with gzip.open(args.activity, "rt") as handle:
        head = [handle.readline().strip() for _ in range(3)]
    window = [line[3:] for line in head[1:] if line.startswith("// FIGURE")]

    ours = dict(zip(("internal", "switching", "leakage", "total"), rows["total"]))
    theirs = {key: figures[name] for key, name in SIGNOFF_KEYS.items()}
    # Sign-off counts the clock tree's cells apart. With no clock set here they fall under combinational.
    groups = {"macro": ("macro_power_mw",), "sequential": ("sequential_power_mw",),
              "combinational": ("combinational_power_mw", "clock_power_mw")}
    for group, names in groups.items():
        if group in rows and all(name in figures for name in names):
            ours[group] = rows[group][3]
            theirs[group] = sum(figures[name] for name in names)
    difference = 100 * (ours["total"] / theirs["total"] - 1)
    verdict = "PASS" if abs(difference) <= args.limit and annotated == pins else "FAIL"

    lines = [f"# {args.stamp}",
             f"Power of {args.top} over the peak window, typical corner, from {os.path.basename(args.activity)}"]
    lines += window
    lines += [f"activity on {annotated} of {pins} cell pins",
              f"layout {args.layout}",
              f"parasitics {args.spef}",
              "",
              f"{'group':14s} {'internal':>10s} {'switching':>10s} {'leakage':>10s} {'total':>10s}  mW"]
    for group in ("sequential", "combinational", "clock", "macro", "pad", "total"):
        if group in rows:
            lines.append(f"{group:14s} " + " ".join(f"{abs(value) if abs(value) < 5e-4 else value:10.3f}"
                                                    for value in rows[group]))
    lines += ["",
              f"{'':14s} {'ours':>10s} {'sign-off':>10s} {'difference':>11s}"]
    for key in ("internal", "switching", "leakage", "total", "macro", "sequential", "combinational"):
        if key not in theirs:
            continue
        share = 100 * (ours[key] / theirs[key] - 1) if theirs[key] else math.nan
        lines.append(f"{key:14s} {ours[key]:10.3f} {theirs[key]:10.3f} {share:+10.2f}%")
    lines += ["sign-off's combinational holds its clock tree figure "
              f"({figures.get('clock_power_mw', math.nan):.3f} mW)",
              "",
              f"sign-off figure {theirs['total']:.2f} mW (power_mw of {args.signoff})",
              f"total {ours['total']:.2f} mW, {difference:+.3f}% against sign-off, limit {args.limit:g}%: {verdict}"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    return verdict == "PASS"


def check_power_report(path, top="pcl_top", limit=1.0):
    """Stamp, the window, full annotation, a total within the limit of sign-off's, and the verdict line."""
    lines = open(path).read().splitlines()
    stamp = STAMP.search(lines[0]) if lines and lines[0].startswith("#") else None
    if not stamp or stamp.group(1) != top:
        raise ValueError(f"no stamp of {top} in the first line")
    if not all(any(line.startswith(f"FIGURE {name} ") for line in lines) for name in WINDOW_FIGURES):
        raise ValueError("no FIGURE lines of the window")
    counts = [re.fullmatch(r"activity on (\d+) of (\d+) cell pins", line) for line in lines]
    counts = [match for match in counts if match]
    if not counts or counts[0].group(1) != counts[0].group(2):
        raise ValueError("not every cell pin annotated")
    verdict = re.fullmatch(r"total ([\d.]+) mW, ([-+][\d.]+)% against sign-off, limit ([\d.]+)%: (PASS|FAIL)",
                           lines[-1]) if lines else None
    if not verdict:
        raise ValueError(f"last line is no verdict: {lines[-1][:100] if lines else ''}")
    if verdict.group(4) != "PASS" or abs(float(verdict.group(2))) > limit:
        raise ValueError(f"total {verdict.group(1)} mW is {verdict.group(2)}% off sign-off's")
    print(f"ok   {os.path.basename(path)}: {verdict.group(1)} mW, {verdict.group(2)}% against sign-off")
    return stamp.group(0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="SAIF view from the simulator's net activity")
    write.add_argument("--activity", required=True, help="SAIF of the window as the simulator wrote it")
    write.add_argument("--netlist", required=True)
    write.add_argument("--figures", required=True, help="log of the bench run with its FIGURE lines")
    write.add_argument("--scope", default="pcl_tb/dut")
    write.add_argument("--top", default="pcl_top")
    write.add_argument("--stamp", required=True)
    write.add_argument("--out", required=True)
    power = commands.add_parser("power", help="report of the power run against sign-off's figure")
    power.add_argument("--log", required=True)
    power.add_argument("--activity", required=True)
    power.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    power.add_argument("--layout", required=True, help="DEF that the power run read")
    power.add_argument("--spef", required=True)
    power.add_argument("--limit", type=float, default=1.0, help="percent")
    power.add_argument("--top", default="pcl_top")
    power.add_argument("--stamp", required=True)
    power.add_argument("--out", required=True)
    check = commands.add_parser("check", help="check a SAIF view and its power report")
    check.add_argument("activity")
    check.add_argument("--power")
    check.add_argument("--top", default="pcl_top")
    args = parser.parse_args()

    try:
        if args.command == "write":
            write_view(args)
        elif args.command == "power":
            if not write_power_report(args):
                sys.exit(1)
        else:
            check_activity(args.activity, args.top, clocks={"pkt_clk": 8.0, "fab_clk": 12.5})
            if args.power:
                check_power_report(args.power, args.top)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"activity_view: {error}")


if __name__ == "__main__":
    main()
