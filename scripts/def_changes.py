#!/usr/bin/env python3
"""Changes of an ECO's layout against the layout it started from, both as DEF: cells added, removed, resized and
moved (fill and decap cells left out, as sign-off leaves them out), and nets whose wiring differs, as a report with the figures first and a list of each."""

import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"def_changes: no {name} section")
    return match.group(1)


def cells(text):
    found = {}
    for entry in section(text, "COMPONENTS").split(";\n"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        if master.startswith(("sg13g2_fill_", "sg13g2_decap_")):
            found.setdefault("", {})[name] = master
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        found[name] = (master, place.groups() if place else None)
    return found


def nets(text):
    found = {}
    body = section(text, "NETS")
    for entry in re.split(r"\n(?=    - )", body):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        routed = entry.find("+ ROUTED")
        found[match.group(1)] = entry[routed:].strip() if routed >= 0 else ""
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--def", dest="final", required=True, help="the ECO's DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()
    start_text = open(args.start).read()
    final_text = open(args.final).read()
    before, after = cells(start_text), cells(final_text)
    decaps = [name for name, master in before.pop("", {}).items() if master.startswith("sg13g2_decap_")]
    kept_decaps = set(after.pop("", {}))
    lost_decaps = [name for name in decaps if name not in kept_decaps]
    lists = {"added": [], "removed": [], "resized": [], "moved": [], "rerouted": []}
    for name, (master, place) in sorted(after.items()):
        if name not in before:
            lists["added"].append(f"{name} {master}")
            continue
        old_master, old_place = before[name]
        if master != old_master:
            lists["resized"].append(f"{name} {old_master} {master}")
        if place != old_place:
            x0, y0 = (int(value) / args.dbu for value in old_place[:2])
            x1, y1 = (int(value) / args.dbu for value in place[:2])
            lists["moved"].append(f"{name} {x0:.3f} {y0:.3f} -> {x1:.3f} {y1:.3f}")
    lists["removed"] = [f"{name} {master}" for name, (master, _) in sorted(before.items()) if name not in after]
    old_nets, new_nets = nets(start_text), nets(final_text)
    lists["rerouted"] = sorted([name for name, wiring in new_nets.items() if wiring and old_nets.get(name) != wiring] +
                               [name for name, wiring in old_nets.items() if wiring and name not in new_nets])
    kept = sum(1 for name, wiring in new_nets.items() if wiring and old_nets.get(name) == wiring)
    with open(args.out, "w") as handle:
        for key in ("added", "removed", "resized", "moved"):
            handle.write(f"cells_{key} {len(lists[key])}\n")
        handle.write(f"nets_rerouted {len(lists['rerouted'])}\n")
        handle.write(f"routed nets with the start's wiring: {kept}\n")
        handle.write(f"decap cells removed: {len(lost_decaps)} of {len(decaps)}\n")
        for key, items in lists.items():
            handle.write(f"\n{key}\n")
            for item in items:
                handle.write(f"  {item}\n")
    print(" ".join(f"{key} {len(items)}" for key, items in lists.items()))


if __name__ == "__main__":
    main()
