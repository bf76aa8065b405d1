#!/usr/bin/env python3
"""Draws the global router's congestion report, or the placed cell density, over the macro outlines of a DEF, as a PNG."""

import argparse
import os
import re
import struct
import zlib

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
SRAM_LEF = f"{KIT}/sg13g2_sram/lef/{{}}.lef"
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

BACKGROUND = (16, 16, 16)
CORE = (48, 48, 48)
MACRO = (110, 130, 90)
VERTICAL = (255, 60, 40)
HORIZONTAL = (60, 170, 255)


def macro_size(master):
    text = open(SRAM_LEF.format(master)).read()
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
    return float(width), float(height)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)
    macros = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y, orient in re.findall(
            r"^\s*- \S+ (RM_IHPSG13\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
        width, height = macro_size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        macros.append((x0, y0, x0 + width, y0 + height))
    row_boxes = [(int(x) / units, int(y) / units, int(x) / units + int(n) * int(step) / units, int(y) / units + 3.78)
                 for x, y, n, step in rows]
    return die, macros, row_boxes


def read_density(path, bin_size):
    """Standard-cell area over bin area, fill and decap left out, in square bins of bin_size um."""
    sizes = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(CELL_LEF).read(), re.S | re.M):
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2)).groups()
        sizes[match.group(1)] = float(width) * float(height)
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    bins = {}
    for master, x, y in re.findall(r"^\s*- \S+ (sg13g2_\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        key = (int(int(x) / units // bin_size), int(int(y) / units // bin_size))
        bins[key] = bins.get(key, 0.0) + sizes[master]
    return {key: area / bin_size ** 2 for key, area in bins.items()}


def read_congestion(path):
    text = open(path).read()
    spots = []
    for kind, overflow, bbox in re.findall(
            r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = (\([^\n]*)", text, re.S):
        x0, y0, x1, y1 = map(float, re.findall(r"[\d.]+", bbox)[:4])
        spots.append((kind, int(overflow), x0, y0, x1, y1))
    return spots


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--density-bin", type=float, help="draw cell density in bins of this size (um) instead")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    die, macros, rows = read_def(args.def_file)
    if not args.congestion and not args.density_bin:
        parser.error("give --congestion or --density-bin")
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, color, blend=1.0):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        # image rows run from the top, the layout's y from the bottom
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                index = (y * width + x) * 3
                for channel in range(3):
                    old = pixels[index + channel]
                    pixels[index + channel] = int(old + (color[channel] - old) * blend)

    for box in rows:
        fill(box, CORE)
    for box in macros:
        fill(box, MACRO)
    if args.density_bin:
        # white for a full bin, through the core's grey for an empty one
        density = read_density(args.def_file, args.density_bin)
        for (column, row), share in density.items():
            box = (column * args.density_bin, row * args.density_bin,
                   (column + 1) * args.density_bin, (row + 1) * args.density_bin)
            fill(box, (255, 255, 255), min(1.0, share))
        write_png(args.png, width, height, pixels)
        shares = sorted(density.values())
        print(f"density map: {len(shares)} bins of {args.density_bin:g} um with cells, "
              f"median {100 * shares[len(shares) // 2]:.0f}%, fullest {100 * shares[-1]:.0f}%, {args.png}")
        return

    # the worst overflow in a gcell sets full colour
    spots = read_congestion(args.congestion)
    for kind, overflow, *box in sorted(spots, key=lambda spot: spot[1]):
        color = VERTICAL if kind == "Vertical" else HORIZONTAL
        fill(box, color, min(1.0, 0.35 + 0.65 * overflow / 6.0))
    write_png(args.png, width, height, pixels)
    vertical = sum(spot[1] for spot in spots if spot[0] == "Vertical")
    horizontal = sum(spot[1] for spot in spots if spot[0] != "Vertical")
    print(f"congestion map: {len(spots)} gcells over capacity, {vertical} tracks vertical, {horizontal} horizontal, "
          f"{args.png}")


if __name__ == "__main__":
    main()
