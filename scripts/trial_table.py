#!/usr/bin/env python3
"""Figures of grid trials (make grid-trial) for a run record: per trial the worst ratio of Metal1, Via1, Via4
and TopVia1, the worst of all layers, and the items over 0.9 and over 1.0 (a row stack counts once, on Via1).

Usage: scripts/trial_table.py build/trials NAME [NAME ...]
"""

import re
import sys
from pathlib import Path

LAYERS = ["Metal1", "Via1", "Via4", "TopVia1"]


def figures(folder):
    report = folder / "em_report.txt"
    items = folder / "items.tsv"
    if not report.is_file() or not items.is_file():
        return None
    worst = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) > 8 and fields[0] in LAYERS + ["Metal2", "Metal3", "Metal4", "Metal5", "Via2", "Via3",
                                                      "TopMetal1", "TopVia2", "TopMetal2"]:
            worst[fields[0]] = float(fields[6])
    over9 = over1 = 0
    with open(items) as stream:
        next(stream)
        for line in stream:
            layer, ratio, net, source, where, milliamperes = line.rstrip("\n").split("\t")
            cuts = re.search(r"(\d+) cuts", where)
            if layer in ("Via2", "Via3") or (layer == "Via4" and cuts and int(cuts.group(1)) in (10, 20, 30)):
                continue
            over9 += float(ratio) > 0.9
            over1 += float(ratio) > 1.0
    return worst, over9, over1


def main():
    root = Path(sys.argv[1])
    print("trial    " + " ".join(f"{layer:>8}" for layer in LAYERS) + "    worst   >0.9   >1.0")
    for name in sys.argv[2:]:
        found = figures(root / name)
        if found is None:
            print(f"{name:<8} no report (the analysis stopped)")
            continue
        worst, over9, over1 = found
        print(f"{name:<8} " + " ".join(f"{worst.get(layer, float('nan')):>8.3f}" for layer in LAYERS)
              + f" {max(worst.values()):>8.3f} {over9:>6} {over1:>6}")


if __name__ == "__main__":
    main()
