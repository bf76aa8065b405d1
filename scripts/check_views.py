#!/usr/bin/env python3
"""Sanity of the block's hand-off views: every file present, complete, stamped alike and naming the same ports.

Seen to fail on copies of the views with the LEF cut off after 400 kB, the slow model without its exceptions, two
flops of chain 3 swapped, the DEF stamped with another commit, a DEF pin 0.42 um off the abstract's, a taps file
with one north VSS tap moved 20 um east, one without a south VDD tap, an abstract with a VDD port added at a
west strap end, and on copies without the drop map, with the IR report cut after half its lines, the EM report cut
in the middle of a line, the drop map cut after half its bytes, the EM report stamped with another commit, and an
IR report of run19 held against a build whose final DEF had since been rebuilt. The supply reports' checks alone
failed on an IR report without one VSS tap row, one with a VDD tap 10 mA short so that the rail's taps no longer
sum to its current, and EM reports without the Via3 row, the tenth worst element, the macro note or the finger
count. It failed on run20's views without the activity's power report, and with the activity cut after 400 kB. On
pcl-s1's views of run s1d it failed on copies with the LEF cut after 400 kB, the scan order cut after 3,000 lines and
the EM report cut after 2,000 bytes, and on the views themselves when pcl's 23 SRAMs were asked for.
"""

import argparse
import hashlib
import mmap
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from model_exceptions import HOLD, read_sdc  # noqa: E402
from activity_view import check_activity, check_power_report  # noqa: E402

# Nominal voltage and temperature that each timing view must carry
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

# Clock periods and strap values of each mode
MODES = {
    "func": ({"pkt_clk": 8.0, "fab_clk": 12.5}, {"test_mode": 0, "scan_en": 0, "mbist_en": 0}),
    "mbist": ({"pkt_clk": 8.0, "fab_clk": 12.5}, {"test_mode": 0, "scan_en": 0, "mbist_en": 1}),
    "shift": ({"pkt_clk": 50.0, "fab_clk": 50.0}, {"test_mode": 1, "scan_en": 1, "mbist_en": 0}),
}

# The abstract closes every layer that the block uses over the whole die, TopMetal2 but for the supply ports
CLOSED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Supply ports, one a tap, five taps a rail
SUPPLY_LAYER = "TopMetal2"
SUPPLY_TAPS = 10

# LEF and DEF coordinates are compared in nanometres
GRID = 1000

STAMP = re.compile(r"Cressida-PCL (\S+): run (\S+), commit ([0-9a-f]{7,40}(?:-dirty)?)\b")
SCAN_CHAINS = 16

# Supply views: the last line of each text report, the supply, the check's own bound on the tap sum, and the
# layers of the EM table from Metal1 to TopMetal2
END_LINE = "# end of report"
SUPPLY_VOLTS = 1.2
TAP_SUM_TOLERANCE = 0.001
EM_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
             "TopVia2", "TopMetal2"]
EM_WORST = 10
PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"
DROP_ROW = re.compile(r"(\w+)\s+([\d.]+)\s+([\d.]+)%\s+([\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\w+)\s+(\S+)")
TAP_ROW = re.compile(r"(\w+)\s+(north|south|east|west)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\w+)\s+([\d.]+)\s+([\d.]+)")
EM_ROW = re.compile(r"(\w+)\s+(\S.*?)\s+(\d+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+mA/um2?\s+(\d+\.\d{3})\s")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def plain(name):
    return name.replace("\\", "")


def stamp_of(line):
    match = STAMP.search(line)
    if not match:
        raise ValueError(f"no stamp with run and commit in the first line: {line[:100]!r}")
    return match.group(0)


def first_line(path):
    with open(path, "rb") as handle:
        return handle.readline(4096).decode(errors="replace")


def netlist_ports(text, top):
    header = re.search(rf"^module {re.escape(top)}\s*\(", text, re.M)
    if not header:
        raise ValueError(f"no module {top}")
    if not text.rstrip().endswith("endmodule"):
        raise ValueError("does not end with endmodule")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text[header.start():], re.M):
        for name in (name.strip() for name in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_netlist(path, top, macros):
    text = open(path).read()
    ports = netlist_ports(text, top)
    if not ports:
        raise ValueError("no ports")
    instances = {}
    pins = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", text,
                                         re.M | re.S):
        name = plain(name.lstrip("\\"))
        instances[name] = master
        pins[name] = {pin: plain(net.strip().lstrip("\\")) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    spacers = sum(1 for master in instances.values() if re.match(r"sg13g2_(fill|decap)_", master))
    if spacers:
        raise ValueError(f"{spacers} fill or decap instances left in")
    scan = sum(1 for master in instances.values() if master.startswith("sg13g2_sdf"))
    if not scan:
        raise ValueError("no scan flops")
    roots = [f"clkbuf_0_{clock}" for clock in ("pkt_clk", "fab_clk")]
    missing = [root for root in roots if root not in instances]
    if missing:
        raise ValueError(f"no clock tree root {missing[0]}")
    if not instances.get("scan_lockup", "").startswith("sg13g2_dllrq"):
        raise ValueError("no lockup latch scan_lockup")
    srams = sum(1 for master in instances.values() if master.startswith("RM_IHPSG13_"))
    if macros is not None and srams != macros:
        raise ValueError(f"{srams} SRAM macros, not {macros}")
    passed(f"{os.path.basename(path)}: module {top} with {len(ports)} port bits, {len(instances)} instances, "
           f"{scan} scan flops, {srams} SRAMs, clock tree roots and the lockup latch")
    return ports, instances, pins


def scan_successors(net, instances, pins, loads):
    """(kind, name, inverters) of the scan elements and scan outputs that a net reaches through buffers."""
    found = []
    nets = [(net, 0)]
    for _ in range(16):
        following = []
        for net, inverters in nets:
            if net.startswith("scan_out["):
                found.append(("port", net, inverters))
            for name, pin in loads.get(net, []):
                master = instances[name]
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", name, inverters))
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    found.append(("lockup", name, inverters))
                elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    following.append((pins[name]["X"], inverters))
                elif master.startswith("sg13g2_inv_") and pin == "A":
                    following.append((pins[name]["Y"], inverters + 1))
        if not following:
            break
        nets = following
    return found


def lef_rects(body):
    return [tuple(float(value) for value in rect)
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]


def nanometres(rect):
    return tuple(round(value * GRID) for value in rect)


def port_shapes(body):
    """(layer, rectangle) of every shape in a pin's ports, which may hold only layers and rectangles."""
    ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not ports:
        raise ValueError("supply pin without a PORT")
    shapes = []
    for port in ports:
        layer = None
        for statement in filter(None, (part.strip() for part in port.split(";"))):
            words = statement.split()
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                shapes.append((layer, nanometres(float(value) for value in words[1:])))
            else:
                raise ValueError(f"'{statement}' in a supply port")
    return shapes


def covered(area, rects):
    """Whether the rectangles together cover the whole area."""
    x0, y0, x1, y1 = area
    near = [rect for rect in rects if rect[0] < x1 and rect[2] > x0 and rect[1] < y1 and rect[3] > y0]
    xs = sorted({x0, x1} | {min(max(value, x0), x1) for rect in near for value in (rect[0], rect[2])})
    ys = sorted({y0, y1} | {min(max(value, y0), y1) for rect in near for value in (rect[1], rect[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in near):
                return False
    return True


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def check_lef(path, top, ports):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no complete MACRO {top}")
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        raise ValueError("no END LIBRARY")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise ValueError("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    shapes = {}
    supply_ports = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = use.group(1) if use else "SIGNAL"
        if pins[name] in ("POWER", "GROUND"):
            supply_ports[name] = port_shapes(pin_body)
            continue
        layers = re.findall(r"LAYER (\S+) ;", pin_body)
        shapes[name] = (layers[0] if layers else None, lef_rects(pin_body))
    missing = sorted(set(ports) - set(pins))
    if missing:
        raise ValueError(f"{len(missing)} ports without a PIN, first {missing[0]}")
    extra = sorted(name for name, use in pins.items() if use == "SIGNAL" and name not in ports)
    if extra:
        raise ValueError(f"{len(extra)} signal pins that the netlist lacks, first {extra[0]}")
    supplies = {use for use in pins.values() if use in ("POWER", "GROUND")}
    if supplies != {"POWER", "GROUND"}:
        raise ValueError(f"supply pins {sorted(supplies)}, not POWER and GROUND")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obstruction:
        raise ValueError("no obstructions")
    closed = {}
    for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", obstruction.group(1), re.S):
        closed.setdefault(layer, []).extend(nanometres(rect) for rect in lef_rects(rects))
    die = nanometres((0, 0, width, height))
    ports = [rect for net_shapes in supply_ports.values() for layer, rect in net_shapes if layer == SUPPLY_LAYER]
    open_layers = [layer for layer in CLOSED_LAYERS
                   if not covered(die, closed.get(layer, []) + (ports if layer == SUPPLY_LAYER else []))]
    if open_layers:
        raise ValueError(f"{', '.join(open_layers)} not closed over the whole block")
    blocked = [rect for rect in ports if any(overlaps(rect, other) for other in closed.get(SUPPLY_LAYER, []))]
    if blocked:
        raise ValueError(f"{len(blocked)} supply ports under the {SUPPLY_LAYER} obstruction")
    passed(f"{os.path.basename(path)}: MACRO {top} {width} x {height} um, {len(pins)} pins with supplies, "
           f"{CLOSED_LAYERS[0]} to {CLOSED_LAYERS[-1]} closed over the block, {SUPPLY_LAYER} open at "
           f"{len(ports)} supply ports")
    return (width, height), shapes, supply_ports


def special_wire(line):
    """Rectangle of a routed special wire, or None for a via."""
    match = re.match(r"\s*(?:\+ ROUTED|NEW) \S+ (\d+) (?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) \) (.*?)\s*;?\s*$", line)
    if not match:
        raise ValueError(f"unread special wire: {line.strip()[:100]}")
    width, x0, y0, rest = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
    if re.fullmatch(r"\w+", rest):
        return None
    end = re.fullmatch(r"\( (\*|-?\d+) (\*|-?\d+) \)", rest)
    if not end:
        raise ValueError(f"unread special wire: {line.strip()[:100]}")
    x1 = x0 if end.group(1) == "*" else int(end.group(1))
    y1 = y0 if end.group(2) == "*" else int(end.group(2))
    if y0 == y1:
        return min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2
    if x0 == x1:
        return x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1)
    raise ValueError(f"diagonal special wire: {line.strip()[:100]}")


def check_def(path, top, lef_size, lef_shapes, layout):
    sections = {}
    pins = {}
    straps = {}
    net = None
    supply_wire = re.compile(rf"(?:\+ ROUTED|NEW) {SUPPLY_LAYER} ")
    with open(path) as handle:
        stamp_of(handle.readline())
        section = None
        count = 0
        block = ""
        for line in handle:
            if section is None:
                if line.startswith("DESIGN "):
                    sections["DESIGN"] = line.split()[1]
                elif line.startswith("DIEAREA"):
                    sections["DIEAREA"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    sections["UNITS"] = int(line.split()[3])
                match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;", line)
                if match:
                    section, declared, count = match.group(1), int(match.group(2)), 0
                continue
            if line.startswith(f"END {section}"):
                if section == "PINS" and block:
                    pins.update([parse_def_pin(block)])
                if count != declared:
                    raise ValueError(f"{section} declares {declared} and holds {count}")
                sections[section] = count
                section = None
                continue
            if section == "SPECIALNETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                elif supply_wire.search(line):
                    rect = special_wire(line)
                    if rect:
                        straps.setdefault(net, []).append(rect)
            if line.startswith("    - "):
                count += 1
                if section == "PINS":
                    if block:
                        pins.update([parse_def_pin(block)])
                    block = line
                    continue
            if section == "PINS":
                block += line
        if not line.startswith("END DESIGN"):
            raise ValueError("does not end with END DESIGN")
    if sections.get("DESIGN") != top:
        raise ValueError(f"design {sections.get('DESIGN')}, not {top}")
    missing = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") if name not in sections]
    if missing:
        raise ValueError(f"no {missing[0]} section")
    unit = sections.get("UNITS", 1000)
    die = [value / unit for value in sections.get("DIEAREA", [])]
    if len(die) != 4 or abs(die[2] - lef_size[0]) > 1e-3 or abs(die[3] - lef_size[1]) > 1e-3:
        raise ValueError(f"die {die} against the abstract's {lef_size}")
    moved = []
    for name, (layer, rect) in pins.items():
        if name not in lef_shapes or lef_shapes[name][0] is None:
            continue
        lef_layer, lef_rect = lef_shapes[name]
        scaled = tuple(value / unit for value in rect)
        if layer != lef_layer or not any(all(abs(a - b) < 1e-3 for a, b in zip(scaled, other)) for other in lef_rect):
            moved.append(name)
    if moved:
        raise ValueError(f"{len(moved)} of {len(pins)} pins differ from the abstract, first {moved[0]}")
    same = ""
    if layout:
        compare_body(path, os.path.join(layout, "final.def"), text=True)
        same = ", the layout's own DEF below the stamp"
    passed(f"{os.path.basename(path)}: {top} {die[2]} x {die[3]} um, {sections['COMPONENTS']} components, "
           f"{sections['PINS']} pins, the signal pins as in the abstract, {sections['NETS']} nets{same}")
    scale = GRID / unit
    return nanometres(die), {name: [tuple(value * scale for value in rect) for rect in rects]
                             for name, rects in straps.items()}


def read_taps(path):
    """(net, edge, x, y) of each supply tap, in nanometres."""
    taps = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not all(re.fullmatch(r"-?\d+(?:\.\d+)?", value) for value in fields[2:]):
            raise ValueError(f"unread line in {path}: {line.strip()[:100]}")
        taps.append((fields[0], fields[1], round(float(fields[2]) * GRID), round(float(fields[3]) * GRID)))
    if len(taps) != SUPPLY_TAPS:
        raise ValueError(f"{len(taps)} taps in {path}, not {SUPPLY_TAPS}")
    return taps


def check_supply(path, supply_ports, straps, die):
    taps = read_taps(path)
    if {tap[0] for tap in taps} != set(supply_ports):
        raise ValueError(f"taps of {sorted({tap[0] for tap in taps})}, supply pins {sorted(supply_ports)}")

    def at(x, y):
        return f"({x / GRID:.2f}, {y / GRID:.2f})"

    def inside(rect, x, y):
        return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]

    problems = []
    for net, edge, x, y in taps:
        if not any(layer == SUPPLY_LAYER and inside(rect, x, y) for layer, rect in supply_ports[net]):
            problems.append(f"no {net} port over the {edge} tap at {at(x, y)}")
    sizes = []
    for net, shapes in supply_ports.items():
        for layer, rect in shapes:
            where = f"{net} port {at(rect[0], rect[1])} to {at(rect[2], rect[3])} on {layer}"
            under = [tap for tap in taps if tap[0] == net and inside(rect, tap[2], tap[3])]
            if layer != SUPPLY_LAYER:
                problems.append(f"{where}, off {SUPPLY_LAYER}")
                continue
            if len(under) != 1:
                problems.append(f"{where} over {len(under)} taps of {net}")
                continue
            if not covered(rect, [die]):
                problems.append(f"{where} leaves the die")
            if not covered(rect, straps.get(net, [])):
                problems.append(f"{where} not on the DEF's {SUPPLY_LAYER} wires of {net}")
            sizes.append(((rect[2] - rect[0]) / GRID, (rect[3] - rect[1]) / GRID))
    if problems:
        raise ValueError(f"{len(problems)} problems: {'; '.join(problems[:4])}")
    lengths = sorted({length for length, _ in sizes})
    widths = sorted({width for _, width in sizes})
    passed(f"supply pins: each of the {len(taps)} taps of {os.path.basename(path)} under one {SUPPLY_LAYER} port of "
           f"its net and no other supply port, {'/'.join(f'{value:g}' for value in lengths)} um along the strap and "
           f"{widths[0]:g} to {widths[-1]:g} um across it, on the DEF's {SUPPLY_LAYER} wires of the net")


def report_lines(path):
    """Lines of a supply report, which must end with the end line."""
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != END_LINE:
        raise ValueError(f"last line is not '{END_LINE}', so the report is cut off")
    stamp = stamp_of(lines[0])
    return stamp, lines[1:-1]


def sha256_of(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            sha.update(chunk)
    return sha.hexdigest()


def check_ir(path, picture, taps_path, layout):
    _, lines = report_lines(path)
    taps = read_taps(taps_path)
    nets = sorted({tap[0] for tap in taps})
    rail_current = None
    drops, rows, totals = {}, {}, {}
    section = None
    named = False
    layout_hash = None
    for line in lines:
        match = re.fullmatch(r"# layout: final.def sha256 ([0-9a-f]{64})", line)
        if match:
            layout_hash = match.group(1)
            continue
        match = re.fullmatch(r"# picture: (\S+) sha256 ([0-9a-f]{64})", line)
        if match:
            if match.group(1) != os.path.basename(picture):
                raise ValueError(f"names the picture {match.group(1)}, not {os.path.basename(picture)}")
            if match.group(2) != sha256_of(picture):
                raise ValueError(f"the hash of {match.group(1)} differs from the picture's")
            named = True
            continue
        if not line.strip() or line.startswith(("#", "rail ")):
            continue
        match = re.fullmatch(r"power ([\d.]+) mW at ([\d.]+) V \(.*\), so ([\d.]+) mA a rail", line)
        if match:
            power, volts, rail_current = (float(value) for value in match.groups())
            if abs(volts - SUPPLY_VOLTS) > 1e-6 or abs(power / volts - rail_current) > 1e-3 * rail_current:
                raise ValueError(f"'{line}' does not give power / {SUPPLY_VOLTS} V")
            continue
        if line == "worst drop" or line.startswith("tap currents:"):
            section = line.split(":")[0]
            continue
        match = DROP_ROW.fullmatch(line)
        if section == "worst drop" and match:
            drop, share = float(match.group(2)), float(match.group(3))
            if abs(100 * drop / (SUPPLY_VOLTS * 1e3) - share) > 1e-3 or float(match.group(4)) > drop:
                raise ValueError(f"{match.group(1)}: {drop} mV is not {share}% of {SUPPLY_VOLTS} V, or under the mean")
            drops[match.group(1)] = (drop, share, match.group(9))
            continue
        match = TAP_ROW.fullmatch(line)
        if section == "tap currents" and match:
            net, edge, x, y, layer, current, scaled = match.groups()
            if layer != SUPPLY_LAYER or abs(float(scaled) - 1.25 * float(current)) > 2e-3:
                raise ValueError(f"tap row '{line}' is not on {SUPPLY_LAYER} or not scaled by 1.25")
            rows.setdefault(net, []).append((edge, round(float(x) * GRID), round(float(y) * GRID), float(current)))
            continue
        match = re.fullmatch(r"(\w+)\s+total of (\d+) taps ([\d.]+) mA against ([\d.]+) mA: ([-+\d.]+)%, "
                             r"tolerance ([\d.]+)%", line)
        if section == "tap currents" and match:
            totals[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
            continue
        raise ValueError(f"unread line: {line[:100]}")
    if not named:
        raise ValueError("no picture line")
    if not layout_hash:
        raise ValueError("no layout line with the final DEF's hash")
    if layout and sha256_of(os.path.join(layout, "final.def")) != layout_hash:
        raise ValueError(f"the supply analysis was of a final DEF other than {os.path.join(layout, 'final.def')}")
    if rail_current is None:
        raise ValueError("no power line")
    if sorted(drops) != nets or sorted(rows) != nets or sorted(totals) != nets:
        raise ValueError(f"drops of {sorted(drops)}, taps of {sorted(rows)} and totals of {sorted(totals)}, "
                         f"where the taps file has rails {nets}")
    for net in nets:
        wanted = sorted((edge, x, y) for name, edge, x, y in taps if name == net)
        found = sorted((edge, x, y) for edge, x, y, _ in rows[net])
        if found != wanted:
            missing = [f"{edge} ({x / GRID:.2f}, {y / GRID:.2f})" for edge, x, y in wanted if (edge, x, y) not in found]
            extra = [f"{edge} ({x / GRID:.2f}, {y / GRID:.2f})" for edge, x, y in found if (edge, x, y) not in wanted]
            raise ValueError(f"{net} tap rows differ from {os.path.basename(taps_path)}: without "
                             f"{', '.join(missing) or 'none'}, with others at {', '.join(extra) or 'none'}")
        count, total, against = totals[net]
        summed = sum(current for *_, current in rows[net])
        if count != len(wanted) or abs(summed - total) > 1e-3 * len(wanted) or abs(against - rail_current) > 1e-3:
            raise ValueError(f"{net}: the total line does not add up its {len(wanted)} tap rows")
        if abs(summed / rail_current - 1) > TAP_SUM_TOLERANCE:
            raise ValueError(f"{net} taps sum to {summed:.3f} mA, not {rail_current:.3f} mA within "
                             f"{TAP_SUM_TOLERANCE:.1%}")
    passed(f"{os.path.basename(path)}: worst drop "
           + ", ".join(f"{net} {drops[net][0]:.3f} mV ({drops[net][1]:.3f}%) at {drops[net][2]}" for net in nets)
           + f"; {', '.join(f'{len(rows[net])} {net}' for net in nets)} taps as in {os.path.basename(taps_path)}, "
           f"each rail's summing to {rail_current:.3f} mA within {TAP_SUM_TOLERANCE:.1%}; picture hash matches"
           + ("; of the layout's own final DEF" if layout else ""))


def check_png(path):
    """Signature, every chunk whole with its CRC, IHDR first and IEND last, all rows present, stamp in tEXt."""
    data = open(path, "rb").read()
    if not data.startswith(PNG_SIGNATURE):
        raise ValueError("no PNG signature")
    chunks = []
    position = len(PNG_SIGNATURE)
    while position < len(data):
        if position + 12 > len(data):
            raise ValueError(f"cut off in a chunk header at byte {position}")
        length = struct.unpack(">I", data[position:position + 4])[0]
        end = position + 12 + length
        if end > len(data):
            raise ValueError(f"cut off in a chunk at byte {position}")
        body = data[position + 4:end - 4]
        if zlib.crc32(body) & 0xffffffff != struct.unpack(">I", data[end - 4:end])[0]:
            raise ValueError(f"bad CRC in the {body[:4].decode(errors='replace')} chunk at byte {position}")
        chunks.append((body[:4], body[4:]))
        position = end
    kinds = [kind for kind, _ in chunks]
    if not kinds or kinds[0] != b"IHDR" or kinds[-1] != b"IEND":
        raise ValueError("does not begin with IHDR and end with IEND")
    width, height, depth, colour = struct.unpack(">IIBB", chunks[0][1][:10])
    if (depth, colour) != (8, 2):
        raise ValueError(f"bit depth {depth} and colour type {colour}, not 8-bit RGB")
    pixels = zlib.decompress(b"".join(value for kind, value in chunks if kind == b"IDAT"))
    if len(pixels) != height * (1 + 3 * width):
        raise ValueError(f"{len(pixels)} bytes of image data for {width} x {height}")
    comments = [value.split(b"\0", 1)[1].decode("latin-1") for kind, value in chunks
                if kind == b"tEXt" and value.split(b"\0", 1)[0] == b"Comment"]
    if not comments:
        raise ValueError("no tEXt Comment with the stamp")
    stamp = stamp_of(comments[0])
    passed(f"{os.path.basename(path)}: {width} x {height} RGB, {len(chunks)} chunks whole, stamp in its tEXt Comment")
    return stamp


def check_em(path):
    _, lines = report_lines(path)
    header = [index for index, line in enumerate(lines) if re.match(r"layer\s+source\s+items\s+worst", line)]
    if len(header) != 1:
        raise ValueError("no single layer table")
    layers = []
    ratios = {}
    index = header[0] + 1
    while index < len(lines):
        row = EM_ROW.match(lines[index])
        if not row:
            break
        layers.append(row.group(1))
        ratios[row.group(1)] = float(row.group(6))
        index += 1
    if layers != EM_LAYERS:
        missing = [layer for layer in EM_LAYERS if layer not in layers]
        raise ValueError(f"layer table of {len(layers)} rows, not {len(EM_LAYERS)} from Metal1 to TopMetal2"
                         + (f" (no {', '.join(missing)})" if missing else " in order"))
    rest = lines[index:]
    fingers = [line for line in rest if line.startswith(("estimate finger:", "finger segments judged"))]
    if len(fingers) != 2:
        raise ValueError("no finger estimate and count")
    macros = [line for line in rest if line.startswith("macro hookups:")]
    if not any("via arrays on the supply pins" in line for line in macros) or \
            not any("worst ratio" in line for line in macros):
        raise ValueError("no macro hookup note with its worst ratio")
    titles = [number for number, line in enumerate(rest) if line == f"{EM_WORST} worst elements:"]
    if len(titles) != 1:
        raise ValueError(f"no list of the {EM_WORST} worst elements")
    worst = []
    for line in rest[titles[0] + 1:]:
        row = re.match(r"\s*(\d+)\s+(\d+\.\d{3})\s", line)
        if not row:
            break
        worst.append((int(row.group(1)), float(row.group(2))))
    if [rank for rank, _ in worst] != list(range(1, EM_WORST + 1)) or \
            any(later > earlier for (_, earlier), (_, later) in zip(worst, worst[1:])):
        raise ValueError(f"{len(worst)} worst elements, not ranks 1 to {EM_WORST} in falling order")
    verdict = re.fullmatch(r"em_check: pass, worst ratio (\d+\.\d{3})", rest[-1]) if rest else None
    if not verdict:
        raise ValueError(f"does not end with the check's pass: {rest[-1][:100] if rest else ''}")
    top = max(ratios.values())
    if abs(float(verdict.group(1)) - top) > 5e-4 or abs(worst[0][1] - top) > 5e-4:
        raise ValueError(f"worst ratio {verdict.group(1)}, first element {worst[0][1]}, table {top}")
    passed(f"{os.path.basename(path)}: {len(layers)} layers from Metal1 to TopMetal2, worst ratio {top:.3f} "
           f"({max(ratios, key=ratios.get)}), finger and macro notes, {EM_WORST} worst elements, pass")


def parse_def_pin(block):
    name = block.split()[1]
    shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", block)
    if not shape or not place:
        return name, (None, None)
    if place.group(3) != "N":
        raise ValueError(f"pin {name} in orientation {place.group(3)}")
    x, y = int(place.group(1)), int(place.group(2))
    x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
    return name, (shape.group(1), (x + x0, y + y0, x + x1, y + y1))


def compare_body(view, original, text):
    """The view holds the original file, with the stamp as its first line or as its GDS library name."""
    with open(view, "rb") as ours, open(original, "rb") as theirs:
        if text:
            ours.readline()
        else:
            skip_gds_head(ours)
            skip_gds_head(theirs)
        while True:
            mine, other = ours.read(1 << 22), theirs.read(1 << 22)
            if mine != other:
                raise ValueError(f"differs from {original}")
            if not mine:
                return


def skip_gds_head(handle):
    for expected in (0x0002, 0x0102, 0x0206):
        head = handle.read(4)
        length, kind = int.from_bytes(head[:2], "big"), int.from_bytes(head[2:], "big")
        if kind != expected:
            raise ValueError(f"GDS record {kind:04x} where {expected:04x} was expected")
        data = handle.read(length - 4)
    return data


def check_gds(path, top, layout):
    with open(path, "rb") as handle:
        libname = skip_gds_head(handle).rstrip(b"\0").decode(errors="replace")
    stamp = stamp_of(libname)
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[-4:] != b"\x00\x04\x04\x00" and b"\x00\x04\x04\x00" not in data[-2048:]:
            raise ValueError("no ENDLIB record at the end")
        name = top.encode()
        name += b"\x00" * (len(name) % 2)
        if data.find(bytes([0, len(name) + 4, 6, 6]) + name) < 0:
            raise ValueError(f"no structure {top}")
        size = len(data)
    same = ""
    if layout:
        compare_body(path, os.path.join(layout, "final.gds"), text=False)
        same = ", the layout's own GDS below the library name"
    passed(f"{os.path.basename(path)}: structure {top}, {size / 1e6:.1f} MB, library name stamped{same}")
    return stamp


def check_sdc(path, top, ports, mode):
    text = open(path).read()
    if not re.search(rf"^current_design {re.escape(top)}\s*$", text, re.M):
        raise ValueError(f"no current_design {top}")
    periods, straps = MODES[mode]
    clocks = {}
    created = r"^create_clock -name (\S+) -period ([\d.]+) .*\[get_ports \{?([\w\[\]]+)\}?\]"
    for name, period, port in re.findall(created, text, re.M):
        if port not in ports:
            raise ValueError(f"clock on {port}, which is no port")
        clocks[name] = float(period)
    if set(clocks) != set(periods) or any(abs(clocks[name] - periods[name]) > 1e-6 for name in periods):
        raise ValueError(f"clocks {clocks}, not {periods}")
    for port, value in straps.items():
        if not re.search(rf"^set_case_analysis {value} \[get_ports \{{?{port}\}}?\]", text, re.M):
            raise ValueError(f"{port} not held at {value}")
    inputs, outputs, exceptions = read_sdc(path)
    starts = set().union(*(exception.lists["from"][1] for exception in exceptions)) if exceptions else set()
    unconstrained = [port for port, direction in ports.items()
                     if port not in clocks and port not in straps and port not in starts
                     and port not in (inputs if direction == "input" else outputs)]
    if unconstrained:
        raise ValueError(f"{len(unconstrained)} ports without a delay, first {unconstrained[0]}")
    named = ", ".join(f"{name} {period:g} ns" for name, period in clocks.items())
    passed(f"{os.path.basename(path)}: {mode}, clocks {named}, "
           f"straps {' '.join(f'{port}={value}' for port, value in straps.items())}, {len(exceptions)} exceptions")
    return list(clocks), exceptions, inputs


def parse_liberty(text):
    """Nested groups as (kind, name, attributes, children); raises on unbalanced braces."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))',
                       re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty near offset {position}")
            break
        position = match.end()
        group, group_name, simple, value, complex_name, complex_value, close = match.groups()
        if group:
            node = (group, group_name.strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            stack.append(node)
        elif simple:
            stack[-1][2][simple] = value.strip().strip('"')
        elif complex_name:
            stack[-1][2].setdefault(complex_name, []).append(complex_value)
        elif close:
            if len(stack) == 1:
                raise ValueError("unbalanced closing brace")
            stack.pop()
    if len(stack) != 1:
        raise ValueError(f"{len(stack) - 1} groups left open")
    return root


def first_value(table):
    return float(re.search(r"[-\d.eE+]+", table[2]["values"][0]).group(0))


def check_liberty(path, top, corner, ports, clocks, sdc):
    text = open(path).read()
    stamp_of(text.split("\n", 1)[0])
    root = parse_liberty(text)
    libraries = [node for node in root[3] if node[0] == "library"]
    if len(libraries) != 1:
        raise ValueError("no single library group")
    library = libraries[0]
    voltage, temperature = CORNERS[corner]
    if abs(float(library[2].get("nom_voltage", "nan")) - voltage) > 1e-3 or \
            abs(float(library[2].get("nom_temperature", "nan")) - temperature) > 1e-3:
        raise ValueError(f"nominal {library[2].get('nom_voltage')} V and {library[2].get('nom_temperature')} C, "
                         f"not {voltage} V and {temperature} C")
    cells = [node for node in library[3] if node[0] == "cell" and node[1] == top]
    if not cells:
        raise ValueError(f"no cell({top})")
    pins = {}
    for node in cells[0][3]:
        members = node[3] if node[0] == "bus" else [node]
        pins.update((member[1], member) for member in members if member[0] == "pin")
    missing = sorted(set(ports) - set(pins))
    if missing:
        raise ValueError(f"{len(missing)} ports without a pin, first {missing[0]}")
    for clock in clocks:
        if pins[clock][2].get("clock") != "true":
            raise ValueError(f"{clock} is not a clock pin")

    # Every exception is accounted for in the header, and no hold arc of a false path is left
    _, exceptions, inputs = sdc
    for exception in exceptions:
        if f"exception: {exception.describe()}: " not in text[:20000]:
            raise ValueError(f"header does not account for {exception.describe()}")
        if exception.command != "set_false_path" or "hold" not in exception.sides():
            continue
        for name, pin in pins.items():
            starts = {"clocks": inputs[name]} if name in inputs else {"ports": {name}}
            if not exception.starts_at(starts):
                continue
            for arc in pin[3]:
                if arc[0] == "timing" and arc[2].get("timing_type") in HOLD and \
                        exception.ends_at(arc[2].get("related_pin")):
                    raise ValueError(f"{name} keeps a hold arc to {arc[2].get('related_pin')} under "
                                     f"{exception.describe()}")

    # Latest clock-to-output of each output at the smallest slew and load
    clock_to_output = {}
    for name, pin in pins.items():
        for arc in pin[3]:
            if arc[0] != "timing" or arc[2].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            if "sdf_cond" in arc[2]:
                continue
            delays = [first_value(table) for table in arc[3] if table[0] in ("cell_rise", "cell_fall")]
            if delays:
                key = (name, arc[2].get("related_pin"))
                clock_to_output[key] = max(delays + [clock_to_output.get(key, 0.0)])
    if not clock_to_output:
        raise ValueError("no clock-to-output arcs")
    worst = max(clock_to_output.values())
    passed(f"{os.path.basename(path)}: cell({top}) with {len(pins)} pins, {voltage} V, "
           f"clock-to-output up to {worst:.3f} ns, {len(exceptions)} exceptions applied")
    return clock_to_output


def compare_corners(fast, slow):
    common = set(fast) & set(slow)
    if not common:
        fail("fast and slow views share no clock-to-output arc")
        return
    slower = sorted(key for key in common if fast[key] >= slow[key])
    if slower:
        name, clock = slower[0]
        fail(f"{len(slower)} clock-to-output arcs not shorter at fast than at slow, first {clock} to {name} "
             f"({fast[slower[0]]:.3f} against {slow[slower[0]]:.3f} ns)")
    else:
        passed(f"fast clock-to-output shorter than slow on all {len(common)} arcs")


def check_spef(path, top):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        stamp_of(data[:4096].split(b"\n", 1)[0].decode(errors="replace"))
        if not re.search(rb'^\*DESIGN "' + re.escape(top.encode()) + rb'"', data[:4096], re.M):
            raise ValueError(f"no *DESIGN \"{top}\"")
        unit = re.search(rb"^\*C_UNIT (\S+) (\w+)", data[:4096], re.M)
        if not unit:
            raise ValueError("no *C_UNIT")
        nets = len(re.findall(rb"^\*D_NET ", data, re.M))
        ends = len(re.findall(rb"^\*END\s*$", data, re.M))
    if not nets or nets != ends:
        raise ValueError(f"{nets} nets against {ends} *END lines")
    passed(f"{os.path.basename(path)}: {nets} nets, capacitance in {unit.group(1).decode()} {unit.group(2).decode()}")
    return float(unit.group(1))


def check_scan(path, instances, pins, report):
    chains = {}
    listed = {}
    lockups = {}
    ends = {}
    inverted = 0
    with open(path) as handle:
        stamp_of(handle.readline())
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[4].isdigit():
                raise ValueError(f"unread line: {line.strip()[:100]}")
            chain, position, kind, clock, inverters, name = fields
            chain = int(chain)
            listed.setdefault(chain, []).append((kind, name, int(inverters)))
            inverted += int(inverters) % 2
            if chain in ends:
                raise ValueError(f"chain {chain} goes on after {ends[chain]}")
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} ends at {name}")
                ends[chain] = name
                continue
            if kind == "lockup":
                if chain in lockups:
                    raise ValueError(f"chain {chain} has two lockup latches")
                lockups[chain] = len(chains.get(chain, []))
                if not instances.get(name, "").startswith("sg13g2_dllrq"):
                    raise ValueError(f"lockup {name} is no latch of the netlist")
                continue
            members = chains.setdefault(chain, [])
            if kind != "flop" or int(position) != len(members) + 1:
                raise ValueError(f"chain {chain} position {position} out of order")
            if not instances.get(name, "").startswith("sg13g2_sdf"):
                raise ValueError(f"{name} in chain {chain} is no scan flop of the netlist")
            members.append((name, clock))
    unended = sorted(set(chains) - set(ends))
    if unended:
        raise ValueError(f"chain {unended[0]} does not reach its scan_out")
    if sorted(chains) != list(range(SCAN_CHAINS)):
        raise ValueError(f"chains {sorted(chains)}, not 0 to {SCAN_CHAINS - 1}")
    names = [name for members in chains.values() for name, _ in members]
    if len(set(names)) != len(names):
        raise ValueError(f"{len(names) - len(set(names))} flops in more than one place")
    scan_flops = sum(1 for master in instances.values() if master.startswith("sg13g2_sdf"))
    if len(names) != scan_flops:
        raise ValueError(f"{len(names)} flops in the chains, {scan_flops} scan flops in the netlist")
    for chain, members in chains.items():
        clocks = [clock for _, clock in members]
        split = lockups.get(chain, len(members))
        if set(clocks[:split]) - {"pkt_clk"} or set(clocks[split:]) - {"fab_clk"}:
            raise ValueError(f"chain {chain} mixes clocks other than packet flops, lockup latch, fabric flops")
        if chain in lockups and split == len(members):
            raise ValueError(f"chain {chain} ends on its lockup latch")
    # The order as the netlist connects it, from each scan_in through buffers and inverters
    loads = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO"):
                loads.setdefault(net, []).append((name, pin))
    for chain in range(SCAN_CHAINS):
        net = f"scan_in[{chain}]"
        for index, element in enumerate(listed[chain]):
            found = scan_successors(net, instances, pins, loads)
            if found != [element]:
                raise ValueError(f"chain {chain} element {index + 1} is {element[1]} ({element[2]} inverters) in the "
                                 f"file and {', '.join(f'{name} ({count})' for _, name, count in found) or 'nothing'} "
                                 f"in the netlist")
            if element[0] != "port":
                net = pins[element[1]]["Q"]
    lengths = [len(chains[chain]) for chain in range(SCAN_CHAINS)]
    if max(lengths) > 1.05 * min(lengths):
        raise ValueError(f"chains of {min(lengths)} to {max(lengths)} flops, more than 5% apart")
    if report:
        for line in open(report):
            match = re.match(r"chain (\d+) flops (\d+) first (\S+) last (\S+)", line)
            if not match:
                raise ValueError(f"unread line in {report}: {line.strip()[:100]}")
            chain = int(match.group(1))
            ours = chains[chain]
            if int(match.group(2)) != len(ours) or plain(match.group(3)) != ours[0][0] or \
                    plain(match.group(4)) != ours[-1][0]:
                raise ValueError(f"chain {chain} differs from the stitch report")
    fabric = sum(1 for name in names if dict(chains[SCAN_CHAINS - 1]).get(name) == "fab_clk")
    passed(f"{os.path.basename(path)}: {SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
           f"{len(names)} in all, {len(lockups)} lockup latch ahead of {fabric} fabric flops, {inverted} inverting "
           f"links, "
           f"order as the netlist connects it{', ends as in the stitch report' if report else ''}")


def check_manifest(path, views, names):
    lines = open(path).read().splitlines()
    stamp = stamp_of(lines[0])
    listed = {}
    for line in lines[1:]:
        digest, name = line.split()
        listed[name.lstrip("*")] = digest
    missing = sorted(set(names) - set(listed))
    if missing:
        raise ValueError(f"{len(missing)} views not listed, first {missing[0]}")
    for name, digest in listed.items():
        sha = hashlib.sha256()
        with open(os.path.join(views, name), "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 22), b""):
                sha.update(chunk)
        if sha.hexdigest() != digest:
            raise ValueError(f"{name} changed since the manifest was written")
    passed(f"{os.path.basename(path)}: {len(listed)} views, every hash matches")
    return stamp


def run(label, check, *args):
    try:
        return check(*args)
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail(f"{label}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--top", default="pcl_top")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--run", help="run name that every view must carry")
    parser.add_argument("--commit", help="commit that every view must carry")
    parser.add_argument("--chains", help="stitch report to hold the scan chains against")
    parser.add_argument("--layout", help="build folder whose final.def and final.gds the views must hold")
    parser.add_argument("--taps", help="supply taps of the layout, which the abstract's supply pins must be")
    parser.add_argument("--macros", type=int, help="SRAM macros that the block's netlist must hold")
    parser.add_argument("--no-supply", action="store_true",
                        help="the layout and timing views alone, without the IR, EM and activity views")
    args = parser.parse_args()
    top = args.top

    def path(name):
        return os.path.join(args.views, name)

    names = [f"{top}.{suffix}" for suffix in ("v", "lef", "def", "gds")] + [f"{top}_scan.txt"]
    names += [f"{top}_{mode}.sdc" for mode in args.modes]
    names += [f"{top}_{corner}.{suffix}" for corner in args.corners for suffix in ("lib", "spef")]
    if not args.no_supply:
        names += [f"{top}_ir.txt", f"{top}_ir.png", f"{top}_em.txt", f"{top}_peak.saif.gz", f"{top}_peak_power.txt"]
    for name in names + [f"{top}.sha256"]:
        if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0:
            fail(f"{name}: missing or empty")
    if failures:
        sys.exit(1)

    # One stamp on every view
    stamps = {}
    for name in names:
        if name.endswith((".gds", ".png", ".gz")):
            continue
        stamps[name] = run(name, stamp_of, first_line(path(name)))
    stamps[f"{top}.sha256"] = run(f"{top}.sha256", check_manifest, path(f"{top}.sha256"), args.views, names)

    netlist = run(f"{top}.v", check_netlist, path(f"{top}.v"), top, args.macros)
    if netlist is None:
        sys.exit(1)
    ports, instances, pins = netlist
    lef = run(f"{top}.lef", check_lef, path(f"{top}.lef"), top, ports)
    layout = run(f"{top}.def", check_def, path(f"{top}.def"), top, lef[0], lef[1], args.layout) if lef else None
    if not args.taps:
        fail("supply pins: no taps file given (--taps)")
    elif not lef or not layout:
        fail("supply pins: no readable abstract and DEF to hold the taps against")
    else:
        run("supply pins", check_supply, args.taps, lef[2], layout[1], layout[0])
    stamps[f"{top}.gds"] = run(f"{top}.gds", check_gds, path(f"{top}.gds"), top, args.layout)
    run(f"{top}_scan.txt", check_scan, path(f"{top}_scan.txt"), instances, pins, args.chains)
    if args.no_supply:
        print("note supply views (IR, EM, activity) not written or checked: --no-supply")
    else:
        stamps[f"{top}_ir.png"] = run(f"{top}_ir.png", check_png, path(f"{top}_ir.png"))
        if args.taps:
            run(f"{top}_ir.txt", check_ir, path(f"{top}_ir.txt"), path(f"{top}_ir.png"), args.taps, args.layout)
        else:
            fail(f"{top}_ir.txt: no taps file given (--taps)")
        run(f"{top}_em.txt", check_em, path(f"{top}_em.txt"))
        stamps[f"{top}_peak.saif.gz"] = run(f"{top}_peak.saif.gz", check_activity, path(f"{top}_peak.saif.gz"), top,
                                            "pcl_tb/dut", MODES["func"][0], [name for name in pins if pins[name]])
        stamps[f"{top}_peak_power.txt"] = run(f"{top}_peak_power.txt", check_power_report,
                                              path(f"{top}_peak_power.txt"), top, 1.0)
    sdcs = {mode: run(f"{top}_{mode}.sdc", check_sdc, path(f"{top}_{mode}.sdc"), top, ports, mode)
            for mode in args.modes if mode in MODES}
    for mode in set(args.modes) - set(MODES):
        fail(f"mode {mode} unknown")

    arcs = {}
    units = {}
    for corner in args.corners:
        if corner not in CORNERS:
            fail(f"corner {corner} unknown")
            continue
        if sdcs.get("func"):
            arcs[corner] = run(f"{top}_{corner}.lib", check_liberty, path(f"{top}_{corner}.lib"), top, corner, ports,
                               sdcs["func"][0], sdcs["func"])
        else:
            fail(f"{top}_{corner}.lib: no readable func constraints to check its exceptions against")
        units[corner] = run(f"{top}_{corner}.spef", check_spef, path(f"{top}_{corner}.spef"), top)
    if arcs.get("fast") and arcs.get("slow"):
        compare_corners(arcs["fast"], arcs["slow"])
    else:
        fail("no fast and slow timing views to compare")
    if all(units.get(corner) for corner in ("slow", "typ", "fast")):
        if not units["slow"] > units["typ"] > units["fast"]:
            fail(f"SPEF capacitance units {units}, not falling from slow to fast")
        else:
            passed(f"SPEF capacitance falls from slow to fast ({units['slow']}, {units['typ']}, {units['fast']})")

    found = {stamp for stamp in stamps.values() if stamp}
    if len(found) > 1:
        fail(f"views carry {len(found)} different stamps: {'; '.join(sorted(found))}")
    elif found:
        stamp = STAMP.search(found.pop())
        wanted = {"run": args.run, "commit": args.commit}
        actual = {"run": stamp.group(2), "commit": stamp.group(3)}
        wrong = [key for key in wanted if wanted[key] and wanted[key] != actual[key]]
        if stamp.group(1) != top or wrong:
            fail(f"stamp '{stamp.group(0)}' where {top}, run {args.run} and commit {args.commit} were asked for")
        else:
            passed(f"every view stamped with run {actual['run']}, commit {actual['commit']}")

    if failures:
        print(f"views: {len(failures)} failed")
        sys.exit(1)
    print(f"views: all {len(names) + 1} files pass")


if __name__ == "__main__":
    main()
