#!/usr/bin/env python3
"""Table of the kit's density rules from one run of its KLayout density deck (lyrdb and log)."""

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

# Rules of the deck: name, layer, bound, extent, key of the limit, key of the window or plate size
SLIT_LAYERS = {"M1": "Metal1", "M2": "Metal2", "M3": "Metal3", "M4": "Metal4", "M5": "Metal5",
               "TM1": "TopMetal1", "TM2": "TopMetal2"}


def deck_rules():
    rules = [
        ("AFil.g", "Activ", "min", "block", "AFil_g", None),
        ("AFil.g1", "Activ", "max", "block", "AFil_g1", None),
        ("AFil.g2", "Activ", "min", "window", "AFil_g2", "AFil_g_w"),
        ("AFil.g3", "Activ", "max", "window", "AFil_g3", "AFil_g_w"),
        ("GFil.g", "GatPoly", "min", "block", "GFil_g", None),
        ("M1.j", "Metal1", "min", "block", "M1_j", None),
        ("M1.k", "Metal1", "max", "block", "M1_k", None),
    ]
    for number in range(2, 6):
        rules.append((f"M{number}.j", f"Metal{number}", "min", "block", "Mn_j", None))
        rules.append((f"M{number}.k", f"Metal{number}", "max", "block", "Mn_k", None))
    for number in range(1, 6):
        rules.append((f"M{number}Fil.h", f"Metal{number}", "min", "window", "MFil_h", "MFil_h_w"))
        rules.append((f"M{number}Fil.k", f"Metal{number}", "max", "window", "MFil_k", "MFil_h_w"))
    rules += [
        ("TM1.c", "TopMetal1", "min", "block", "TM1_c", None),
        ("TM1.d", "TopMetal1", "max", "block", "TM1_d", None),
        ("TM2.c", "TopMetal2", "min", "block", "TM2_c", None),
        ("TM2.d", "TopMetal2", "max", "block", "TM2_d", None),
        ("LBE.i", "LBE", "max", "block", "LBE_i", None),
    ]
    for short, layer in SLIT_LAYERS.items():
        rules.append((f"Slt.i_{short}", layer, "min", "plate", "Slt_i", "Slt_i_w"))
    return {rule[0]: dict(zip(("name", "layer", "bound", "extent", "limit_key", "size_key"), rule)) for rule in rules}


class ReadError(Exception):
    pass


# Deck log
LOG_LINE = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)$")
LOG_HEADER = re.compile(r"^# Logfile created on .* by logger\.rb/\S+$")
DENSITY_LINE = re.compile(r"^(\w+)\s+Density % =\s*([\d.]+)%")
AREA_LINE = re.compile(r"^(\w+)\s+Area\s+=\s*([\d.]+) ")


def read_log(path):
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise ReadError(f"cannot read the deck's log: {error}")
    log = {"executed": [], "density": {}, "area": {}, "slits": {}, "rules_json": [], "chip": None,
           "chip_area": None, "threads": None, "seconds": None, "input": None}
    for number, line in enumerate(lines, 1):
        if not line.strip() or LOG_HEADER.match(line):
            continue
        match = LOG_LINE.match(line)
        if not match:
            raise ReadError(f"{path}:{number}: unread line: {line}")
        message = match.group(1).strip()
        if found := re.match(r"Executing rule (\S+)$", message):
            log["executed"].append(found.group(1))
        elif found := re.match(r"Total Area\s+=\s*([\d.]+) um\^2", message):
            log["chip_area"] = float(found.group(1))
        elif found := DENSITY_LINE.match(message):
            log["density"][found.group(1)] = float(found.group(2))
        elif found := AREA_LINE.match(message):
            log["area"][found.group(1)] = float(found.group(2))
        elif found := re.match(r"(\w+)_slit has (\d+) polygons", message):
            log["slits"][found.group(1)] = int(found.group(2))
        elif found := re.match(r"Loaded (TECH|default) DRC rules values from (\S+)$", message):
            log["rules_json"].append((found.group(1), found.group(2)))
        elif found := re.match(r"(Using prBoundary|Using EdgeSeal\.boundary|No prBoundary found\. Using layout extent)", message):
            log["chip"] = {"Using prBoundary": "prBoundary (189/0)", "Using EdgeSeal.boundary": "EdgeSeal boundary (39/4)"}.get(
                found.group(1), "layout extent")
        elif found := re.match(r"Configured KLayout worker thread\(s\): (\d+)", message):
            log["threads"] = int(found.group(1))
        elif found := re.match(r"Starting running .* runset on (\S+)$", message):
            log["input"] = found.group(1)
        elif found := re.match(r"KLayout DRC run for density table completed in ([\d.]+) seconds", message):
            log["seconds"] = float(found.group(1))
    if log["seconds"] is None:
        raise ReadError(f"{path}: the deck did not finish (no completion line)")
    if log["chip"] is None or log["chip_area"] is None:
        raise ReadError(f"{path}: no chip area in the log")
    if not any(kind == "default" for kind, _ in log["rules_json"]):
        raise ReadError(f"{path}: the log names no rule values file")
    return log


# Rule values, merged as the deck merges them: the kit's own values over the defaults
def read_limits(log):
    limits = {}
    for kind in ("default", "TECH"):
        for found_kind, path in log["rules_json"]:
            if found_kind != kind:
                continue
            try:
                limits.update(json.load(open(path, encoding="utf-8"))["drc_rules"])
            except (OSError, ValueError, KeyError) as error:
                raise ReadError(f"cannot read rule values from {path}: {error}")
    return limits


# Result database
def unquote(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] == "'":
        text = re.sub(r"\\(.)", r"\1", text[1:-1])
    return text


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"cannot read the result database: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise ReadError(f"{path}: not a KLayout report database")
    categories = set()
    pending = [("", root.find("categories"))]
    while pending:
        prefix, group = pending.pop()
        for category in group.findall("category"):
            name = prefix + unquote(category.findtext("name"))
            categories.add(name)
            if category.find("categories") is not None:
                pending.append((name + ".", category.find("categories")))
    markers = {}
    for item in root.find("items").findall("item"):
        category = unquote(item.findtext("category"))
        if category not in categories:
            raise ReadError(f"{path}: a marker of category {category!r}, which the database does not list")
        texts = {}
        box = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("text:"):
                field = unquote(text[5:])
                if ":" in field:
                    key, figure = field.split(":", 1)
                    texts[key.strip()] = figure.strip()
            elif text.startswith("polygon:") or text.startswith("box:"):
                box = text.split(":", 1)[1].strip()
        markers.setdefault(category, []).append({"texts": texts, "shape": box})
    return root.findtext("top-cell") or "", categories, markers


def ratio_of(marker, path, rule):
    text = marker["texts"].get("ratio_percent")
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ReadError(f"{path}: a marker of {rule} without a readable ratio_percent")


def classify(rule, found, log, limits, report_path):
    limit = limits.get(rule["limit_key"])
    if limit is None:
        raise ReadError(f"no value {rule['limit_key']} for {rule['name']} in the rule values")
    row = {"rule": rule["name"], "layer": rule["layer"], "bound": rule["bound"], "limit": f"{float(limit) * 100:.2f}%",
           "count": len(found), "figure": "", "result": "", "worst": None}

    if rule["extent"] == "block":
        row["over"] = "block"
        figure = log["density"].get(rule["layer"])
        if figure is None:
            raise ReadError(f"the log's density table has no {rule['layer']}")
        for marker in found:
            if abs(ratio_of(marker, report_path, rule["name"]) - figure) > 0.01:
                raise ReadError(f"{rule['name']}: the marker's ratio and the log's {figure:.2f}% disagree")
        row["figure"] = f"{figure:.2f}%"
    elif rule["extent"] == "window":
        size = float(limits[rule["size_key"]])
        row["over"] = f"{size:g} um window, step {size / 2:g}"
        if found:
            ratios = [ratio_of(marker, report_path, rule["name"]) for marker in found]
            worst = max(ratios) if rule["bound"] == "max" else min(ratios)
            row["worst"] = found[ratios.index(worst)]
            row["figure"] = f"{worst:.2f}% worst"
        else:
            row["figure"] = "not reported"
    else:
        row["over"] = f"plate over {float(limits[rule['size_key']]):g} um"
        slits = log["slits"].get(rule["layer"].lower())
        if slits is None:
            raise ReadError(f"the log gives no slit count for {rule['layer']}")
        row["figure"] = f"{slits} slits"

    if rule["extent"] == "plate":
        if found:
            row["result"] = "FAIL"
        elif slits == 0:
            row["result"] = "not judged, no slits drawn"
        else:
            row["result"] = "pass"
    elif rule["bound"] == "min":
        row["result"] = "left to the chip's fill"
    else:
        row["result"] = "FAIL" if found else "pass"
    return row


def read_run(report_path, log_path, rules):
    log = read_log(log_path)
    limits = read_limits(log)
    top, categories, markers = read_markers(report_path)
    unknown = sorted((set(log["executed"]) | categories | set(markers)) - set(rules))
    if unknown:
        raise ReadError(f"rules that this table cannot classify: {', '.join(unknown)}")
    missing = [name for name in rules if name not in log["executed"]]
    if missing:
        raise ReadError(f"rules of the table that the deck did not run: {', '.join(missing)}")
    if len(log["executed"]) != len(set(log["executed"])):
        raise ReadError(f"{log_path}: the deck ran a rule twice")
    return log, limits, top, markers


# Every window of the second run, whose minimum window limits are 100%
WINDOW_RULES = [("Activ", "AFil.g2", "AFil.g3", "AFil_g2", "AFil_g3")] + [
    (f"Metal{number}", f"M{number}Fil.h", f"M{number}Fil.k", "MFil_h", "MFil_k") for number in range(1, 6)]


def window_key(text):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text)]
    if len(numbers) != 4:
        raise ReadError(f"unread window {text!r}")
    return (numbers[1], numbers[0])


def read_windows(report_path, log_path, rules, limits, markers):
    window_log, window_limits, _, window_markers = read_run(report_path, log_path, rules)
    columns = {}
    for layer, low_rule, high_rule, low_key, high_key in WINDOW_RULES:
        if float(window_limits[low_key]) != 1.0:
            raise ReadError(f"{log_path}: {low_key} is {window_limits[low_key]}, so the run does not list every window")
        for key in (high_key, "AFil_g_w", "MFil_h_w"):
            if float(window_limits[key]) != float(limits[key]):
                raise ReadError(f"{log_path}: {key} is {window_limits[key]} against {limits[key]} in the judged run")
        figures = {}
        for marker in window_markers.get(low_rule, []):
            where = marker["texts"].get("window_bbox_um")
            if not where:
                raise ReadError(f"{report_path}: a marker of {low_rule} without its window")
            figures[where] = ratio_of(marker, report_path, low_rule)
        if not figures:
            raise ReadError(f"{report_path}: no window of {layer}")

        # The second run must agree with the first
        below = sum(figure < float(limits[low_key]) * 100 for figure in figures.values())
        above = sum(figure > float(limits[high_key]) * 100 for figure in figures.values())
        if below != len(markers.get(low_rule, [])) or above != len(markers.get(high_rule, [])) \
                or len(window_markers.get(high_rule, [])) != len(markers.get(high_rule, [])):
            raise ReadError(f"{layer}: the window run and the judged run disagree on failing windows")
        columns[layer] = figures

    windows = sorted(next(iter(columns.values())), key=window_key)
    if any(set(figures) != set(windows) for figures in columns.values()):
        raise ReadError(f"{report_path}: the layers have different windows")
    return window_log, windows, columns


def print_windows(windows, columns, limits):
    layers = [rule[0] for rule in WINDOW_RULES]
    print(f"Every window ({float(limits['MFil_h_w']):g} um, step {float(limits['MFil_h_w']) / 2:g}), from the second run")
    width = max(len(window) for window in windows)
    print("Window (um)".ljust(width) + "".join(layer.rjust(11) for layer in layers))
    for window in windows:
        print(window.ljust(width) + "".join(f"{columns[layer][window]:10.2f}%" for layer in layers))
    lines = [("Highest", lambda layer: f"{max(columns[layer].values()):.2f}%"),
             ("Kit's maximum", lambda layer: f"{float(limits[WINDOW_RULES[layers.index(layer)][4]]) * 100:.2f}%"),
             ("Lowest", lambda layer: f"{min(columns[layer].values()):.2f}%"),
             ("Kit's minimum, to fill", lambda layer: f"{float(limits[WINDOW_RULES[layers.index(layer)][3]]) * 100:.2f}%")]
    for title, value in lines:
        print(title.ljust(width) + "".join(value(layer).rjust(11) for layer in layers))
    print("TopMetal1 and TopMetal2 have no window rule in the deck, only the block's TM1.c, TM1.d, TM2.c and TM2.d")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the deck's result database (.lyrdb)")
    parser.add_argument("--log", required=True, help="the deck's log (-rd log=...)")
    parser.add_argument("--window-report", help="result database of a run with the minimum window limits at 100%%")
    parser.add_argument("--window-log", help="log of that run")
    args = parser.parse_args()
    if bool(args.window_report) != bool(args.window_log):
        parser.error("--window-report and --window-log go together")

    rules = deck_rules()
    try:
        log, limits, top, markers = read_run(args.report, args.log, rules)
        rows = [classify(rule, markers.get(name, []), log, limits, args.report) for name, rule in rules.items()]
        if args.window_report:
            window_log, windows, columns = read_windows(args.window_report, args.window_log, rules, limits, markers)
    except ReadError as error:
        print(f"density_report: error: {error}", file=sys.stderr)
        return 2

    # Table
    print(f"Density rules of the kit on {log['input'] or '?'} (top cell {top or '?'}), {log['threads']} threads, "
          f"{log['seconds']:.0f} s")
    print(f"Chip area {log['chip_area']:.2f} um2 from the {log['chip']}")
    print()
    columns_of_table = [("Rule", "rule"), ("Layer", "layer"), ("Bound", "bound"), ("Over", "over"), ("Limit", "limit"),
                        ("Failing", "count"), ("Figure", "figure"), ("Result", "result")]
    widths = [max(len(title), *(len(str(row[key])) for row in rows)) for title, key in columns_of_table]
    print("  ".join(title.ljust(width) for (title, _), width in zip(columns_of_table, widths)).rstrip())
    print("  ".join("-" * width for width in widths))
    for row in rows:
        print("  ".join(str(row[key]).ljust(width) for (_, key), width in zip(columns_of_table, widths)).rstrip())

    # Failing windows of the maximum rules
    over = [row for row in rows if row["result"] == "FAIL"]
    for row in over:
        print()
        print(f"{row['rule']} ({row['layer']}, at most {row['limit']}): {row['count']} markers")
        for marker in markers[row["rule"]]:
            texts = marker["texts"]
            where = texts.get("window_bbox_um") or texts.get("chip_bbox_um") or marker["shape"]
            ratio = texts.get("ratio_percent")
            print(f"  {where}" + (f"  {ratio}%" if ratio else ""))

    if args.window_report:
        print()
        print_windows(windows, columns, limits)
        print(f"Second run: {window_log['seconds']:.0f} s, rule values from "
              f"{', '.join(path for kind, path in window_log['rules_json'] if kind == 'TECH')}")

    # Summary
    maxima = [row for row in rows if row["bound"] == "max"]
    minima = [row for row in rows if row["bound"] == "min" and not row["over"].startswith("plate")]
    plates = [row for row in rows if row["over"].startswith("plate")]
    print()
    print(f"density: {len(rows)} rules; maximum {sum(row['result'] == 'pass' for row in maxima)} of {len(maxima)} "
          f"passed; minimum {len(minima)} left to the chip's fill ({sum(row['count'] > 0 for row in minima)} with markers); "
          f"slit {len(plates)}, {sum(row['result'] == 'FAIL' for row in plates)} failed")
    if over:
        print(f"density: failed: {', '.join(row['rule'] for row in over)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
