#!/usr/bin/env python3
"""The supply elements of a layout that lie near the EM limit, from the EM check's report (make check-em).

Reads the report's list of worst elements and writes those at or over the given ratio, one a line: ratio,
layer, net, x and y in um. The functional ECO keeps its new logic's cluster off the supply paths they lie on.
Seen to fail on a report without its list of worst elements.
"""

import argparse
import re
import sys

LINE = re.compile(r"^\s*\d+\s+([\d.]+)\s+(\S+(?:, \S+)*)\s+(VDD|VSS) \(([-\d.]+), ([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the EM check's report (em_report.txt)")
    parser.add_argument("--ratio", type=float, default=0.95)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.report).read().splitlines()
    if not any("worst elements" in line for line in lines):
        sys.exit(f"em_hot_spots: {args.report} has no list of worst elements")
    found = []
    for line in lines[next(i for i, line in enumerate(lines) if "worst elements" in line) + 1:]:
        match = LINE.match(line)
        if not match:
            if found or not line.strip() or line.startswith("em_check"):
                break
            sys.exit(f"em_hot_spots: cannot read: {line.strip()[:80]}")
        ratio, layers, net, x, y = match.groups()
        if float(ratio) >= args.ratio:
            found.append(f"{ratio} {layers.split(',')[0]} {net} {x} {y}")
    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/em_hot_spots.py from {args.report} (ratio {args.ratio} and over); do not edit\n")
        handle.write("".join(line + "\n" for line in found))
    print(f"em_hot_spots: {len(found)} elements at or over {args.ratio} in {args.out}")


if __name__ == "__main__":
    main()
