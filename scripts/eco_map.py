#!/usr/bin/env python3
"""Draws where a functional ECO changed the layout: its added cells and the start cells it removed or moved, over
the macro outlines of the ECO's DEF, as a PNG."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import BACKGROUND, CORE, MACRO, read_def, write_png  # noqa: E402

ADDED = (255, 70, 40)
REMOVED = (70, 160, 255)
MOVED = (255, 230, 60)


def places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {name.replace("\\", ""): (int(x) / units, int(y) / units) for name, x, y in
            re.findall(r"^\s*- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section, re.M)}


def changes(path):
    found = {}
    current = None
    for line in open(path):
        if line.strip() in ("added", "removed", "resized", "moved"):
            current = line.strip()
            found[current] = []
        elif current and line.startswith("  ") and line.strip():
            found[current].append(line.split()[0].replace("\\", ""))
        elif not line.strip():
            current = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's DEF")
    parser.add_argument("--changes", required=True, help="the ECO stage's change report")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="um a pixel")
    args = parser.parse_args()

    die, macros, rows = read_def(args.def_file)
    before, after = places(args.start), places(args.def_file)
    found = changes(args.changes)
    width, height = int(die[2] / args.scale) + 1, int(die[3] / args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value / args.scale) for value in box)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), min(x1 + 1, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in rows:
        fill(box, CORE)
    for box in macros:
        fill(box, MACRO)
    marks = [(name, before, REMOVED) for name in found.get("removed", [])]
    marks += [(name, after, ADDED) for name in found.get("added", [])]
    marks += [(name, after, MOVED) for name in found.get("moved", [])]
    missing = [name for name, table, _ in marks if name not in table]
    if missing:
        sys.exit(f"eco_map: {len(missing)} changed cells not placed in their DEF, such as {missing[0]}")
    for name, table, colour in marks:
        x, y = table[name]
        fill((x - 4, y - 4, x + 4, y + 4), colour)
    write_png(args.png, width, height, pixels)
    print(f"eco_map: {len(found.get('added', []))} added (red), {len(found.get('removed', []))} removed (blue), "
          f"{len(found.get('moved', []))} moved (yellow) in {args.png}")


if __name__ == "__main__":
    main()
