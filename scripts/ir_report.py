#!/usr/bin/env python3
"""Hand-off report of the static IR drop of each rail, with its tap currents and a drop map, from sign-off's analysis.

Seen to fail on a copy of the ir folder without the VSS current file, on copies whose VDD current file has the one
segment that leaves the tap at x = 1496.4 um halved (the taps then carry 251.6 mA where the power asks for
279.2 mA) or left out, on a sign-off report of another final DEF, and on a taps file with one VSS tap moved 20 um
east of the configuration's source.
"""

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

from congestion_map import read_def as read_floorplan
from pin_table import read_taps, tap_currents

SUPPLY = 1.2
PEAK_FACTOR = 1.25

# The current files give four digits, so the taps of a rail must sum to power / supply within 0.1%
SUM_TOLERANCE = 0.001

# Drop map: one colour a bin of BIN um, drawn SCALE pixels square
BIN = 10.0
SCALE = 3
EMPTY = (60, 60, 60)
MACRO = (95, 95, 95)
TAP = (255, 255, 255)
INK = (230, 230, 230)
RAMP = [(0.0, (20, 30, 120)), (0.33, (30, 160, 200)), (0.66, (240, 220, 60)), (1.0, (220, 40, 30))]

# 5 x 7 glyphs of the map's labels, top row first
GLYPHS = {
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.", "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####", "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.", "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.", "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.", "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..", " ": "..... ..... ..... ..... ..... ..... .....",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#", "V": "#...# #...# #...# #...# .#.#. .#.#. ..#..",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..", "S": ".#### #.... #.... .###. ....# ....# ####.",
}


def fail(message):
    sys.exit(f"ir_report: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def def_unit(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail(f"no UNITS DISTANCE MICRONS in {path}")


def read_voltages(path):
    """Terminal places (um), voltages and (instance, layer) of one rail's voltage file."""
    places, volts, names = [], [], []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} does not start with the voltage file's header")
        for number, row in enumerate(rows, 2):
            try:
                places.append((float(row[3]), float(row[4])))
                volts.append(float(row[5]))
            except (ValueError, IndexError):
                fail(f"unparsed line {number} of {path}")
            names.append((row[0].replace("\\", ""), row[2]))
    if not volts:
        fail(f"no terminals in {path}")
    return numpy.array(places), numpy.array(volts), names


def read_log(path):
    text = open(path).read()
    found = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("drop", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*([-\d.eE+]+)", text, re.M)
        if not match:
            fail(f"no '{label}' in {path}")
        found[key] = float(match.group(1))
    return found


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if share <= high:
            mix = (share - low) / (high - low)
            return tuple(round(a + (b - a) * mix) for a, b in zip(first, second))
    return RAMP[-1][1]


def draw_text(image, text, x, y, size=2):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph].split()):
            for column, bit in enumerate(bits):
                if bit == "#":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = INK
        x += 6 * size


def write_png(path, image, texts):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        for key, value in texts:
            handle.write(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(rails, die, macros, taps, low, high):
    """Both rails' worst drop per bin, one panel a rail, over grey macros, with the taps marked."""
    columns = int(numpy.ceil((die[2] - die[0]) / BIN))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN))
    header, margin = 22, 8
    panel = rows * SCALE
    width = columns * SCALE + 2 * margin
    height = len(rails) * (header + panel) + header + 14 + 2 * 7 * 2 + margin
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    palette = numpy.array([colour(index / 255) for index in range(256)], dtype=numpy.uint8)
    span = max(high - low, 1e-6)
    top = 0
    for net, (places, drops) in rails.items():
        draw_text(image, net, margin, top + 4)
        top += header
        grid = numpy.full((rows, columns), -1.0)
        column = numpy.clip(((places[:, 0] - die[0]) / BIN).astype(int), 0, columns - 1)
        row = numpy.clip(((die[3] - places[:, 1]) / BIN).astype(int), 0, rows - 1)
        numpy.maximum.at(grid, (row, column), drops)
        area = image[top:top + panel, margin:margin + columns * SCALE]
        area[:] = EMPTY
        for x0, y0, x1, y1 in macros:
            area[int((die[3] - y1) / BIN) * SCALE:int((die[3] - y0) / BIN) * SCALE,
                 int((x0 - die[0]) / BIN) * SCALE:int((x1 - die[0]) / BIN) * SCALE] = MACRO
        filled = grid >= 0
        shades = numpy.clip(numpy.round((grid - low) / span * 255), 0, 255).astype(int)
        cells = numpy.repeat(numpy.repeat(filled, SCALE, 0), SCALE, 1)
        pixels = palette[numpy.repeat(numpy.repeat(shades, SCALE, 0), SCALE, 1)]
        area[cells] = pixels[cells]
        for name, _, x, y in taps:
            if name != net:
                continue
            px, py = int((x - die[0]) / BIN * SCALE), int((die[3] - y) / BIN * SCALE)
            x0, x1 = max(px - 4, 0), min(px + 5, columns * SCALE)
            y0, y1 = max(py - 4, 0), min(py + 5, panel)
            area[y0:y1, x0:x1] = TAP
            area[y0 + 2:y1 - 2, x0 + 2:x1 - 2] = (0, 0, 0)
        top += panel

    # Colour bar of the common scale, labelled at both ends
    top += header // 2
    bar = numpy.array([colour(index / (columns * SCALE - 1)) for index in range(columns * SCALE)], dtype=numpy.uint8)
    image[top:top + 14, margin:margin + columns * SCALE] = bar
    top += 18
    draw_text(image, f"{low:.2f} mV", margin, top)
    label = f"{high:.2f} mV"
    draw_text(image, label, margin + columns * SCALE - len(label) * 12, top)
    return image


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="ir folder of the sign-off run")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout that the views are of")
    parser.add_argument("--taps", required=True, help="supply_taps.txt of the same build")
    parser.add_argument("--config", required=True, help="sign-off configuration, whose power sources must be the taps")
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    for path in (args.report, args.def_file, args.taps, args.config):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # The sign-off run must be of this very layout
    try:
        report = json.load(open(args.report))
        inputs = {name: digest for name, digest in report["inputs"].items() if name.endswith("/final.def")}
        power_mw = float(report["figures"]["power_mw"])
        worst_mv = float(report["figures"]["ir_drop_mv"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.report}: {error}")
    # An ECO's run also names its start layout's DEF, so the one of this path is taken where there are several
    if os.path.normpath(args.def_file) in inputs:
        judged = inputs[os.path.normpath(args.def_file)]
    elif len(inputs) == 1:
        judged = list(inputs.values())[0]
    else:
        fail(f"{args.report} names {len(inputs)} final DEFs among its inputs, none of them {args.def_file}")
    layout_hash = sha256(args.def_file)
    if judged != layout_hash:
        fail(f"{args.report} was run on a final DEF with sha256 {judged}, not on {args.def_file}")

    # Taps, as the build wrote them and as the configuration feeds them
    try:
        taps = read_taps(args.taps)
    except (OSError, ValueError) as error:
        fail(str(error))
    power = tomllib.load(open(args.config, "rb")).get("power", {})
    sources, mode = power.get("sources", {}), power.get("mode", "-")
    nets = sorted({tap[0] for tap in taps})
    for net in nets:
        ours = sorted((round(x, 2), round(y, 2)) for name, _, x, y in taps if name == net)
        theirs = sorted((round(float(x), 2), round(float(y), 2)) for layer, x, y in sources.get(net, [])
                        if layer == "TopMetal2")
        if ours != theirs or len(theirs) != len(sources.get(net, [])):
            fail(f"{net} taps {ours} of {args.taps} differ from the TopMetal2 sources {theirs} of {args.config}")

    unit = def_unit(args.def_file)
    for net in nets:
        for suffix in (".voltage.csv", ".current.csv", ".log", ".tcl"):
            if not os.path.isfile(os.path.join(args.ir, net + suffix)):
                fail(f"missing {os.path.join(args.ir, net + suffix)}")
    try:
        currents = tap_currents(args.ir, taps, unit)
    except (OSError, ValueError, KeyError) as error:
        fail(str(error))

    # Worst and mean drop of each rail over the cell and macro terminals
    rail_current = power_mw / SUPPLY
    drops, worst, rails = {}, {}, {}
    for net in nets:
        log = read_log(os.path.join(args.ir, f"{net}.log"))
        if min(abs(log["supply"] - SUPPLY), abs(log["supply"])) > 1e-6:
            fail(f"{net} was analysed at {log['supply']} V, neither {SUPPLY} V nor ground")
        if abs(log["power"] * 1e3 - power_mw) > 0.005 * power_mw:
            fail(f"{net} was analysed at {log['power'] * 1e3:.1f} mW, sign-off's figure is {power_mw:.1f} mW")
        places, volts, names = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
        drop = numpy.abs(volts - log["supply"]) * 1e3
        index = int(numpy.argmax(drop))
        if abs(drop[index] - log["drop"] * 1e3) > 0.006:
            fail(f"{net}: worst terminal drop {drop[index]:.3f} mV, the analysis logs {log['drop'] * 1e3:.3f} mV")
        drops[net] = (drop[index], float(drop.mean()), len(drop))
        worst[net] = (places[index], names[index])
        rails[net] = (places, drop)
    if abs(max(value[0] for value in drops.values()) - worst_mv) > 1e-3:
        fail(f"worst drop {max(value[0] for value in drops.values()):.3f} mV, sign-off's figure {worst_mv:.3f} mV")

    # Each rail's taps must carry its whole current
    tap_lines = []
    for net in nets:
        total = 0.0
        for name, edge, x, y in taps:
            if name != net:
                continue
            current = currents[(net, round(x, 2), round(y, 2))] * 1e3
            total += current
            tap_lines.append(f"{net:<5} {edge:<6} {x:>9.2f} {y:>9.2f}  {'TopMetal2':<10} {current:>9.3f} "
                             f"{current * PEAK_FACTOR:>9.3f}")
        off = total / rail_current - 1
        if abs(off) > SUM_TOLERANCE:
            fail(f"the {net} taps carry {total:.3f} mA, the power asks for {rail_current:.3f} mA")
        tap_lines.append(f"{net:<5} total of {sum(1 for tap in taps if tap[0] == net)} taps {total:.3f} mA against "
                         f"{rail_current:.3f} mA: {off:+.3%}, tolerance {SUM_TOLERANCE:.1%}")

    # Picture first, since the report names its hash
    die, macros, _ = read_floorplan(args.def_file)
    low = min(float(drop.min()) for _, drop in rails.values())
    high = max(value[0] for value in drops.values())
    image = drop_map(rails, die, macros, taps, low, high)
    picture = args.png + ".new"
    write_png(picture, image, [("Title", "pcl_top static IR drop at peak power"), ("Comment", args.stamp)])

    lines = [f"# {args.stamp}",
             f"# static IR drop of {args.def_file}, from sign-off's supply analysis in {args.ir}",
             f"# layout: final.def sha256 {layout_hash}",
             f"# picture: {os.path.basename(args.png)} sha256 {sha256(picture)}",
             f"# the picture gives each rail's worst drop in {BIN:g} um bins, both on one scale from {low:.2f} mV "
             f"(blue) to {high:.2f} mV (red), over grey macros, with the taps as white squares",
             f"power {power_mw:.3f} mW at {SUPPLY:.2f} V (sign-off's power figure, mode {mode}), "
             f"so {rail_current:.3f} mA a rail",
             "",
             "worst drop",
             f"{'rail':<5} {'drop mV':>8} {'of 1.2 V':>9} {'mean mV':>8} {'terminals':>10} {'x um':>10} {'y um':>10}  "
             "layer      instance"]
    for net in nets:
        (x, y), (instance, layer) = worst[net]
        drop, mean, count = drops[net]
        lines.append(f"{net:<5} {drop:>8.3f} {100 * drop / (SUPPLY * 1e3):>8.3f}% {mean:>8.3f} {count:>10} "
                     f"{x:>10.3f} {y:>10.3f}  {layer:<10} {instance}")
    lines += ["",
              "tap currents: the segments that leave each tap's source square",
              f"{'rail':<5} {'edge':<6} {'x um':>9} {'y um':>9}  {'layer':<10} {'mA':>9} {'x1.25 mA':>9}"]
    lines += tap_lines
    lines.append("# end of report")

    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(picture, args.png)
    os.replace(args.out + ".new", args.out)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
