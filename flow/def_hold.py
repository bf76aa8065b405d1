#!/usr/bin/env python3
"""Held wiring for an ECO route: every routed net but the ones to route becomes a special net, whose shapes the
router keeps, and the routes it then makes are spliced back into the layout's DEF. With --hold-only, only the
nets of that list are held, and the others keep their wires as ordinary routing, which the router may move."""

import argparse
import re
import sys


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words[0] == "TYPE":
            routing = words[1].rstrip(";") == "ROUTING"
        elif layer and routing and words[0] == "WIDTH" and len(words) <= 3 and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths


def sections(lines):
    found = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] in ("SPECIALNETS", "NETS", "NONDEFAULTRULES") and words[2] == ";":
            found[words[0]] = [index, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in found:
            found[words[1]][1] = index
    for name, (start, end) in found.items():
        if end is None:
            sys.exit(f"def_hold: {name} has no END")
    return found


def entries(lines, start, end):
    """Net entries between a section's header and END, as (name, first line, last line + 1)."""
    result = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            sys.exit(f"def_hold: unexpected line {index + 1}: {line.strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"def_hold: entry at line {first + 1} does not end")
        name = line.split()[1]
        result.append((name, first, index + 1))
        index += 1
    return result


def rules(lines, section, dbu):
    found = {}
    if section is None:
        return found
    name = None
    for line in lines[section[0] + 1:section[1]]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            found[name] = {}
        elif name and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            found[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return found


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def special_shapes(body, widths, rule, dbu, name):
    """Regular wiring as special wiring: each segment and patch as a rectangle, each via at its point."""
    shapes = []
    text = " ".join(line.strip() for line in body).rstrip(";").strip()
    if not text.startswith("+ ROUTED ") or "+ ROUTED" in text[1:] or "+ FIXED" in text or "+ COVER" in text:
        sys.exit(f"def_hold: net {name} has wiring that this script does not read")
    for element in re.split(r"\s+NEW\s+", text[len("+ ROUTED "):]):
        element = element.strip().rstrip(";").strip()
        words = element.split()
        layer = words[0]
        taper = len(words) > 1 and words[1] == "TAPER"
        if any(word in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE") for word in words):
            sys.exit(f"def_hold: net {name} has wiring that this script does not read: {element[:80]}")
        width = widths[layer] if taper or layer not in rule else rule[layer]
        points = []
        x = y = None
        for match in POINT.finditer(element):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            ext = int(match.group(3)) if match.group(3) is not None else width // 2
            points.append((x, y, ext))
        rest = POINT.sub(" ", element.split(None, 2 if taper else 1)[-1]).split()
        if rest[:1] == ["RECT"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", element.split("RECT", 1)[1])]
            px, py, _ = points[0]
            left, bottom, right, top = px + numbers[0], py + numbers[1], px + numbers[2], py + numbers[3]
            # The reader wants one side even; the held copy is only an obstacle, so one grid step more does no harm
            if (right - left) % 2 and (top - bottom) % 2:
                right += 5
            shapes.append(f"+ RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
            continue
        for (x0, y0, e0), (x1, y1, e1) in zip(points, points[1:]):
            half = width // 2
            if y0 == y1:
                left, right = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
                shapes.append(f"+ RECT {layer} ( {left} {y0 - half} ) ( {right} {y0 + half} )")
            elif x0 == x1:
                bottom, top = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
                shapes.append(f"+ RECT {layer} ( {x0 - half} {bottom} ) ( {x0 + half} {top} )")
            else:
                sys.exit(f"def_hold: net {name} has a diagonal segment")
        if len(points) == 1 and not rest:
            sys.exit(f"def_hold: net {name} has a lone point: {element[:80]}")
        if rest:
            if len(rest) != 1:
                sys.exit(f"def_hold: net {name}: cannot read {element[:80]}")
            px, py, _ = points[-1]
            shapes.append(f"+ ROUTED {layer} 0 ( {px} {py} ) {rest[0]}")
    return shapes


def cell_boxes(lines, names, lef_path, dbu):
    """Outlines of the named cells, from their places and their masters' sizes."""
    sizes = {}
    master = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    boxes = []
    for line in lines:
        words = line.split()
        if len(words) > 8 and words[0] == "-" and words[1].replace("\\", "") in names and "PLACED" in words:
            at = words.index("PLACED")
            x, y = int(words[at + 2]), int(words[at + 3])
            width, height = sizes[words[2]]
            if words[at + 5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    return boxes


def blocks(shapes, boxes, margin):
    """True if a Metal1 or Metal2 shape or a Via1 lies on one of the boxes."""
    for shape in shapes:
        words = shape.replace("(", " ").replace(")", " ").split()
        if words[1] == "RECT" and words[2] in ("Metal1", "Metal2"):
            left, bottom, right, top = (int(value) for value in words[3:7])
        elif words[1] == "ROUTED" and words[-1].startswith("Via1"):
            x, y = int(words[4]), int(words[5])
            left, bottom, right, top = x, y, x, y
        else:
            continue
        for x0, y0, x1, y1 in boxes:
            if left < x1 + margin and right > x0 - margin and bottom < y1 + margin and top > y0 - margin:
                return True
    return False


def hold(args):
    lines = open(args.defin).read().split("\n")
    routed_names = set(line.strip() for line in open(args.route) if line.strip())
    free = set(line.strip().replace("\\", "") for line in open(args.free_cells) if line.strip()) if args.free_cells else set()
    free_boxes = cell_boxes(lines, free, args.cell_lef, args.dbu) if free else []
    released = []
    hold_only = set(line.strip() for line in open(args.hold_only) if line.strip()) if args.hold_only else None
    widths = {layer: round(width * args.dbu) for layer, width in layer_widths(args.lef).items()}
    found = sections(lines)
    ndr = rules(lines, found.get("NONDEFAULTRULES"), args.dbu)
    net_start, net_end = found["NETS"]
    special_start, special_end = found["SPECIALNETS"]
    held = []
    kept = []
    seen = set()
    for name, first, last in entries(lines, net_start, net_end):
        seen.add(name)
        body = lines[first:last]
        routed_at = next((i for i, line in enumerate(body) if line.strip().startswith("+ ROUTED")), None)
        if routed_at is None:
            kept.extend(body)
            continue
        if name in routed_names:
            kept.extend(body[:routed_at])
            kept[-1] = kept[-1].rstrip() + " ;"
            continue
        if hold_only is not None and name not in hold_only:
            kept.extend(body)
            continue
        header = " ".join(line.strip() for line in body[:routed_at])
        rule_name = None
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        if match:
            rule_name = match.group(1)
            header = header.replace(match.group(0), "")
        header = re.sub(r"\+ WEIGHT \d+", "", header).strip()
        shapes = special_shapes(body[routed_at:], widths, ndr.get(rule_name, {}), args.dbu, name)
        if free_boxes and name not in ("VDD", "VSS") and blocks(shapes, free_boxes, 100):
            released.append(name)
            if hold_only is not None:
                # as the other neighbours: its wires stay, and the router moves what it must
                kept.extend(body)
            else:
                kept.extend(body[:routed_at])
                kept[-1] = kept[-1].rstrip() + " ;"
            continue
        held.append("    " + header)
        held.extend("      " + shape for shape in shapes)
        held[-1] += " ;"
    missing = routed_names - seen
    if missing:
        sys.exit(f"def_hold: {len(missing)} nets to route are not in the DEF, first {sorted(missing)[0]}")
    special_count = int(lines[special_start].split()[1])
    held_count = sum(1 for line in held if line.startswith("    - "))
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count + held_count} ;")
    out.extend(lines[special_start + 1:special_end])
    out.extend(held)
    out.extend(lines[special_end:net_start])
    out.append(f"NETS {sum(1 for line in kept if line.lstrip().startswith('- '))} ;")
    out.extend(kept)
    out.extend(lines[net_end:])
    open(args.out, "w").write("\n".join(out))
    if args.released:
        open(args.released, "w").write("".join(name + "\n" for name in released))
    print(f"def_hold: {held_count} nets held as special wiring, {len(routed_names)} left to route, {len(released)} "
          f"released over {len(free_boxes)} cells without pin access")


def splice(args):
    lines = open(args.defin).read().split("\n")
    routed = open(args.routed).read().split("\n")
    found = sections(routed)
    start, end = found["NETS"]
    new_text = {name: routed[first:last] for name, first, last in entries(routed, start, end)}
    if args.route == "all":
        # every net that the scratch layout routes as ordinary wiring: all but those it held. Of these, a net
        # needs wires if it is to be routed (--needed) or had wires before.
        names = list(new_text)
        needed = set(line.strip() for line in open(args.needed) if line.strip()) if args.needed else set()
    else:
        names = [line.strip() for line in open(args.route) if line.strip()]
        needed = set(names)
    missing = [name for name in names if name not in new_text]
    if missing:
        sys.exit(f"def_hold: {len(missing)} routed nets are not in {args.routed}, first {missing[0]}")
    found = sections(lines)
    start, end = found["NETS"]
    out = lines[:start + 1]
    replaced = 0
    unrouted = []
    wanted = set(names)
    for name, first, last in entries(lines, start, end):
        if name in wanted:
            body = new_text[name]
            had = any(line.strip().startswith("+ ROUTED") for line in lines[first:last])
            if (name in needed or had) and not any(line.strip().startswith("+ ROUTED") for line in body):
                unrouted.append(name)
            out.extend(body)
            replaced += 1
        else:
            out.extend(lines[first:last])
    out.extend(lines[end:])
    if replaced != len(wanted):
        sys.exit(f"def_hold: {len(wanted) - replaced} nets to splice are not in {args.defin}")
    open(args.out, "w").write("\n".join(out))
    print(f"def_hold: {replaced} routed nets spliced in, {len(unrouted)} of them without wires")
    for name in unrouted:
        print(f"  no wires: {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--def", dest="defin", required=True, help="the layout's DEF")
    parser.add_argument("--route", required=True,
                        help="names of the nets to route, one a line; for splice, 'all' takes every ordinary net")
    parser.add_argument("--needed", help="splice with --route all: the nets that must come out with wires")
    parser.add_argument("--hold-only", help="hold: only these nets are held; the others keep their wires")
    parser.add_argument("--routed", help="splice: the routed scratch DEF")
    parser.add_argument("--lef", help="hold: the technology LEF, for the layers' default widths")
    parser.add_argument("--free-cells", help="hold: cells whose pins the router could not reach; nets over them are routed")
    parser.add_argument("--cell-lef", help="hold: the cells' LEF, for their sizes")
    parser.add_argument("--released", help="hold: where to write the names of the released nets")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "hold":
        hold(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
