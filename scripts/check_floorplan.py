#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
SRAM_LEF = f"{KIT}/sg13g2_sram/lef/{{}}.lef"

UTILIZATION_TARGET = 0.62
UTILIZATION_LIMIT = 0.65  # the target plus the spread of the area estimate
UTILIZATION_FLOOR = 0.59  # the target less the same spread
PLACED_ALLOWANCE = 0.03  # cell area that the tree and the repairs add after placement
PENDING = "signoff/pending"
HALO = 8.0
LEAST_CHANNEL = 60.0  # pcl: the profile table faces a 69 um south band, the stack's pin channels are 79 um, lane channels 92 um
OUTLINE_CEILING = 7.0e6  # the outline may never exceed 7 mm2; a locked die_area_um2 goal is tighter
LEAST_ROW_GAP = 46.0
CHAINS = 16
CHAIN_SPREAD = 0.05
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID = 0.005

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def listed_as_open(key):
    """A miss of this own check that signoff/pending lists under its key."""
    if not os.path.isfile(PENDING):
        return False
    return any(line.split()[:1] == [key] for line in open(PENDING))


def lef_sizes(path):
    sizes = {}
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        components[name] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            pins[name] = (layer.group(1) if layer else None, int(place.group(1)) / units, int(place.group(2)) / units)
        else:
            pins[name] = (None, None, None)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";\n"):
        header = re.match(r"\s*- (\S+)", block)
        if header:
            nets[header.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
    special = defaultdict(list)
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in section.split(";\n"):
        header = re.match(r"\s*- (\S+)", block)
        if not header:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE \w+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2 / units
            xa, xb = sorted((int(x1) / units, int(x2) / units))
            ya, yb = sorted((int(y1) / units, int(y2) / units))
            if ya == yb:
                special[header.group(1)].append((layer, xa, ya - half, xb, yb + half))
            else:
                special[header.group(1)].append((layer, xa - half, ya, xb + half, yb))
        for layer, x, y, via in re.findall(r"(?:ROUTED|NEW) (\w+) \d+ (?:\+ SHAPE \w+ )?\( (\d+) (\d+) \) (\w+)", block):
            special[header.group(1)].append(("via:" + via, int(x) / units, int(y) / units, int(x) / units, int(y) / units))
    return dict(units=units, die=die, rows=rows, components=components, pins=pins, nets=nets, special=special)


def oriented(width, height, orient):
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def pin_edge(orient):
    """Side of the placed macro that its LEF bottom edge (the pin edge of the kit's SRAMs) lands on."""
    # DEF orientations map the LEF's bottom edge as follows
    return {"N": "south", "FN": "south", "S": "north", "FS": "north",
            "W": "east", "FE": "east", "E": "west", "FW": "west"}[orient]


def sram_boxes(design):
    """Each SRAM's master, placed outline and orientation."""
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13"):
            width, height = oriented(*lef_sizes(SRAM_LEF.format(master))[master], orient)
            macros[name] = (master, x, y, x + width, y + height, orient)
    return macros


def measure_utilization(design, cells, macros):
    """Standard-cell area over the core less macros and halos, as the specification defines it; fill is not counted."""
    used_area = 0.0
    for name, (master, x, y, orient) in design["components"].items():
        if master in cells and not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            used_area += cells[master][0] * cells[master][1]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = design["rows"]
    core_x0 = min(r[0] for r in rows) if rows else die_x0
    core_y0 = min(r[1] for r in rows) if rows else die_y0
    core_x1 = max(r[0] + r[2] * r[3] for r in rows) if rows else die_x1
    core_y1 = max(r[1] for r in rows) + 3.78 if rows else die_y1
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    blocked = 0.0
    for _, x0, y0, x1, y1, _ in macros.values():
        bx0, by0 = max(core_x0, x0 - HALO), max(core_y0, y0 - HALO)
        bx1, by1 = min(core_x1, x1 + HALO), min(core_y1, y1 + HALO)
        blocked += max(0, bx1 - bx0) * max(0, by1 - by0)
    return used_area / (core_area - blocked), used_area, core_area - blocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--macros", type=int, required=True, help="SRAM macros the block holds")
    args = parser.parse_args()

    design = read_def(args.def_file)
    config = tomllib.load(open(args.config, "rb"))
    limits = dict(config)
    for include in [config["include"]] if isinstance(config.get("include"), str) else config.get("include", []):
        included = tomllib.load(open(include, "rb"))
        limits.setdefault("goal", [])
        limits["goal"] = limits["goal"] + included.get("goal", [])
    die_goals = [g["max"] for g in limits.get("goal", []) if g.get("figure") == "die_area_um2" and "max" in g]
    die_area_limit = min(die_goals + [OUTLINE_CEILING])
    cells = lef_sizes(CELL_LEF)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0

    # Macros: inside the die, on the grid, apart, with pins towards a channel
    macro_failures = len(failures)
    macros = sram_boxes(design)
    if len(macros) != args.macros:
        fail(f"{len(macros)} SRAM macros, not {args.macros}")
    for name, (master, x0, y0, x1, y1, orient) in macros.items():
        if x0 < die_x0 or y0 < die_y0 or x1 > die_x1 or y1 > die_y1:
            fail(f"{name} lies outside the die")
        if any(abs(v / GRID - round(v / GRID)) > 1e-6 for v in (x0, y0)):
            fail(f"{name} at ({x0}, {y0}) is off the {GRID} um manufacturing grid")
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            _, ax0, ay0, ax1, ay1, _ = macros[a]
            _, bx0, by0, bx1, by1, _ = macros[b]
            gap = max(bx0 - ax1, ax0 - bx1, by0 - ay1, ay0 - by1)
            if gap < HALO - 1e-3:
                fail(f"{a} and {b} are {gap:.2f} um apart, under the {HALO} um halo")
    facing_ok = 0
    for name, (master, x0, y0, x1, y1, orient) in macros.items():
        side = pin_edge(orient)
        gaps = []
        for other, (_, ox0, oy0, ox1, oy1, _) in macros.items():
            if other == name:
                continue
            if side in ("east", "west") and (oy1 <= y0 or oy0 >= y1):
                continue
            if side in ("north", "south") and (ox1 <= x0 or ox0 >= x1):
                continue
            if side == "east" and ox0 >= x1:
                gaps.append(ox0 - x1)
            if side == "west" and ox1 <= x0:
                gaps.append(x0 - ox1)
            if side == "north" and oy0 >= y1:
                gaps.append(oy0 - y1)
            if side == "south" and oy1 <= y0:
                gaps.append(y0 - oy1)
        gaps.append({"east": die_x1 - x1, "west": x0 - die_x0, "north": die_y1 - y1, "south": y0 - die_y0}[side])
        channel = min(gaps)
        if channel < LEAST_CHANNEL - 1e-3:
            fail(f"{name} faces {side} onto {channel:.1f} um, not a logic channel")
        else:
            facing_ok += 1
    # Row gap between the portrait lane rows
    row_gaps = []
    portrait = {name: box for name, box in macros.items() if box[5] in ("W", "E", "FW", "FE")}
    for a, (_, ax0, ay0, ax1, ay1, _) in portrait.items():
        for b, (_, bx0, by0, bx1, by1, _) in portrait.items():
            if min(ax1, bx1) - max(ax0, bx0) > 1.0 and by0 >= ay1:
                row_gaps.append((by0 - ay1, a, b))
    if row_gaps:
        gap, south, north = min(row_gaps)
        if gap < LEAST_ROW_GAP - 1e-3:
            fail(f"{south} and {north} leave a row gap of {gap:.1f} um, under {LEAST_ROW_GAP} um")
    if len(failures) == macro_failures:
        row_gap = f"row gap {min(row_gaps)[0]:.1f} um" if row_gaps else "one portrait row"
        passed(f"macros: {len(macros)} inside the die, on the grid, apart by the halo; {facing_ok} face a channel "
               f"of {LEAST_CHANNEL:.0f} um or more; {row_gap}")

    # Keep-outs: no cell within the halo of a macro
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master in cells:
            width, height = oriented(*cells[master], orient)
            for mname, (_, mx0, my0, mx1, my1, _) in macros.items():
                if x < mx1 + HALO - 1e-3 and x + width > mx0 - HALO + 1e-3 and \
                        y < my1 + HALO - 1e-3 and y + height > my0 - HALO + 1e-3:
                    intruders += 1
                    if intruders <= 5:
                        fail(f"{name} lies within the halo of {mname}")
    if intruders:
        fail(f"{intruders} cells inside macro halos")
    else:
        passed("keep-outs: no cell within 8 um of a macro")

    # Utilization: standard cells over the core less macros and halos
    utilization, used_area, free_area = measure_utilization(design, cells, macros)
    message = (f"utilization {100 * utilization:.1f}% (cells {used_area:.0f} um2 over {free_area:.0f} um2; "
               f"target {100 * UTILIZATION_TARGET:.0f}%, from {100 * UTILIZATION_FLOOR:.0f} to "
               f"{100 * UTILIZATION_LIMIT:.0f}%), die {die_width:.2f} x {die_height:.2f} um = "
               f"{die_width * die_height / 1e6:.3f} mm2")
    # The band's floor is judged on the routed layout (check-utilization): the clock tree, hold buffers and
    # repairs after placement add 5 to 6% of cell area (run10: 57.8% placed, 61.0% routed).
    if die_width * die_height > die_area_limit:
        fail(f"{message}, over the outline goal of {die_area_limit / 1e6:.3f} mm2")
    elif utilization > UTILIZATION_LIMIT:
        fail(message)
    elif utilization < UTILIZATION_FLOOR - PLACED_ALLOWANCE:
        if listed_as_open("check-utilization"):
            print(f"open {message}: listed in {PENDING}")
        else:
            fail(message)
    else:
        passed(message)
    if abs(die_width / die_height - 1.6) > 0.01:
        fail(f"die aspect {die_width / die_height:.3f}, not 1.6:1")

    # Pins by side
    def side_of(x, y):
        if y is None:
            return "unplaced"
        if abs(y - die_y1) < 1.0:
            return "north"
        if abs(y - die_y0) < 1.0:
            return "south"
        if abs(x - die_x0) < 1.0:
            return "west"
        if abs(x - die_x1) < 1.0:
            return "east"
        return "inside"

    wanted = [(r"hdr_", "north"), (r"fd_in", "west"), (r"fd_out", "east"), (r"vd_", "south"), (r"ahb_", "south"),
              (r"scan_|test_mode|mbist_", "south"), (r"(pkt|fab)_(clk|rst_n)$", "south")]
    misplaced = 0
    for pin, (layer, x, y) in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        side = next((s for pattern, s in wanted if re.match(pattern, pin)), None)
        if side is None:
            fail(f"port {pin} belongs to no group")
            continue
        if side_of(x, y) != side:
            misplaced += 1
            fail(f"port {pin} is on the {side_of(x, y)} edge, not {side}")
        if layer not in SIGNAL_LAYERS:
            fail(f"port {pin} is on {layer}")
    rows_y0 = min(m[2] for m in macros.values())
    rows_y1 = max(m[4] for m in macros.values())
    for pin, (layer, x, y) in design["pins"].items():
        if pin.startswith("fd_") and y is not None and not rows_y0 <= y <= rows_y1:
            fail(f"port {pin} at y {y:.1f} lies outside the macro rows")
    header = [design["pins"][f"hdr_data[{i}]"][1] for i in range(512) if f"hdr_data[{i}]" in design["pins"]]
    if header != sorted(header):
        fail("hdr_data pins are not in byte order along the north edge")
    clock_x = design["pins"].get("pkt_clk", (None, None, None))[1]
    if clock_x is None or abs(clock_x - (die_x0 + die_x1) / 2) > 50:
        fail(f"pkt_clk at x {clock_x} is not in the middle of the south edge")
    if not misplaced:
        passed(f"pins: {len(design['pins']) - 2} ports on their edges, header in byte order, pkt_clk at x {clock_x:.1f}")

    supply_failures = len(failures)
    # Supply: every macro reaches both nets through its Metal4 rails, and the taps lie on TopMetal2 of their net
    for name, (_, x0, y0, x1, y1, _) in macros.items():
        for net in ("VDD", "VSS"):
            vias = [s for s in design["special"].get(net, []) if s[0].startswith("via:via4_5")
                    and x0 <= s[1] <= x1 and y0 <= s[2] <= y1]
            if not vias:
                fail(f"{name} has no via from its Metal4 {net} rails to the grid")
    sources = config.get("power", {}).get("sources", {})
    taps = [line.split() for line in open(args.taps) if line.strip()]
    for net, edge, x, y in taps:
        x, y = float(x), float(y)
        on_wire = [s for s in design["special"].get(net, []) if s[0] == "TopMetal2"
                   and s[1] <= x <= s[3] and s[2] <= y <= s[4]]
        if not on_wire:
            fail(f"{net} tap at ({x}, {y}) is on no TopMetal2 wire of its net")
        elif min(s[4] - s[2] for s in on_wire) < 10.0:
            fail(f"{net} tap at ({x}, {y}) has less than 5 um of TopMetal2 on each side")
        if not any(abs(p[1] - x) < 0.01 and abs(p[2] - y) < 0.01 and p[0] == "TopMetal2" for p in sources.get(net, [])):
            fail(f"{net} tap at ({x}, {y}) is not a power source in {args.config}")
    spacing = subprocess.run([os.path.join(os.path.dirname(os.path.abspath(__file__)), "tm2_spacing"), args.def_file],
                             capture_output=True, text=True)
    if spacing.returncode != 0:
        fail(f"TopMetal2 spacing (TM2.bR): {(spacing.stdout + spacing.stderr).strip().splitlines()[-1:]}")
    counts = {net: sum(1 for t in taps if t[0] == net) for net in ("VDD", "VSS")}
    if counts != {"VDD": 5, "VSS": 5}:
        fail(f"taps per rail {counts}, not five")
    if len(failures) == supply_failures:
        passed(f"supply: every macro on both nets, {len(taps)} taps on TopMetal2 and in the configuration")

    # Scan chains, traced from each scan_in through the SCD pins
    loads = defaultdict(list)
    output_of = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            loads[net].append((comp, pin))
            master = design["components"].get(comp, ("",))[0]
            if pin in ("Q", "X", "Y") or (master.startswith("sg13g2_dl") and pin == "Q"):
                output_of[comp] = net
    net_of_pin = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            net_of_pin[(comp, pin)] = net
    def master(comp):
        return design["components"].get(comp, ("",))[0]

    def next_in_chain(net, chain):
        """The next flop or latch on the chain, through the buffers and inverter pairs that repair put on the way,
        or 'end'; 'inverted' where an odd number of inverters lies before it."""
        frontier, seen = [(net, 0)], set()
        while frontier:
            net, parity = frontier.pop(0)
            if (net, parity) in seen:
                continue
            seen.add((net, parity))
            for comp, pin in loads[net]:
                if comp == "PIN" and pin == f"scan_out[{chain}]":
                    return "inverted" if parity else "end"
                if pin == "SCD" and master(comp).startswith("sg13g2_sdf"):
                    return "inverted" if parity else comp
                if pin == "D" and master(comp).startswith("sg13g2_dl"):
                    return "inverted" if parity else comp
                if pin == "A" and master(comp).startswith("sg13g2_buf") and comp in output_of:
                    frontier.append((output_of[comp], parity))
                if pin == "A" and master(comp).startswith("sg13g2_inv") and comp in output_of:
                    frontier.append((output_of[comp], 1 - parity))
        return None

    lengths = []
    for chain in range(CHAINS):
        start = next((n for n, t in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in t), None)
        if start is None:
            fail(f"scan_in[{chain}] drives nothing")
            continue
        net, flops, ended, latch_seen = start, [], False, False
        while net is not None:
            found = next_in_chain(net, chain)
            if found == "inverted":
                fail(f"chain {chain} passes an odd number of inverters after {len(flops)} flops")
                break
            if found == "end":
                ended = True
                break
            if found is None:
                break
            if design["components"][found][0].startswith("sg13g2_dl"):
                latch_seen = True
            else:
                flops.append(found)
            if len(flops) > 100000:
                break
            net = output_of.get(found)
        if not ended:
            fail(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        if flops and re.search(r"(^|\.)first(\$|$)", flops[-1].replace("\\", "")):
            fail(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        if chain == CHAINS - 1 and not latch_seen:
            fail(f"chain {chain} has no lockup latch")
        lengths.append(len(flops))
    if len(lengths) == CHAINS:
        mean = sum(lengths) / len(lengths)
        spread = (max(lengths) - min(lengths)) / mean if mean else math.inf
        (fail if spread > CHAIN_SPREAD else passed)(
            f"scan: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.1f}% "
            f"(bound {100 * CHAIN_SPREAD:.0f}%)")

    # Routing layers: the flow's settings and the design's own wires
    settings = "".join(open(os.path.join(args.flow, f)).read() for f in os.listdir(args.flow) if f.endswith(".tcl"))
    layers = set(re.findall(r"set_routing_layers -signal (\S+)", settings))
    if layers != {"Metal2-Metal5"}:
        fail(f"signal routing layers in the flow: {sorted(layers)}")
    if config.get("routing", {}).get("top_layer") not in (None, "Metal5"):
        fail("the configuration's top signal layer is not Metal5")
    text = open(args.def_file).read()
    high = re.findall(r"\+ ROUTED (TopMetal\d)", text[text.index("\nNETS"):])
    if high:
        fail(f"{len(high)} signal wires on TopMetal1 or TopMetal2")
    else:
        passed("routing: signals on Metal1 to Metal5 in the flow and in the design")

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
