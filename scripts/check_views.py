#!/usr/bin/env python3
"""Sanity of the block's hand-off views: every file present, complete and naming the same ports.

Seen to fail on a copy of the views whose LEF was cut off after 400 kB (no complete MACRO pcl_top), and on one with
the slow model relabelled as the fast one (367 clock-to-output arcs not shorter at fast than at slow).
"""

import argparse
import mmap
import os
import re
import sys

# Nominal voltage and temperature that each timing view must carry
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def netlist_ports(path, top):
    text = open(path).read()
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
    spacers = len(re.findall(r"^\s*sg13g2_(?:fill|decap)_\d+\s", text, re.M))
    return ports, spacers


def check_netlist(path, top):
    ports, spacers = netlist_ports(path, top)
    if not ports:
        raise ValueError("no ports")
    if spacers:
        raise ValueError(f"{spacers} fill or decap instances left in")
    passed(f"{os.path.basename(path)}: module {top} with {len(ports)} port bits")
    return ports


def check_lef(path, top, ports):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no complete MACRO {top}")
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        raise ValueError("no END LIBRARY")
    body = macro.group(1)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = use.group(1) if use else "SIGNAL"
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
    layers = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()
    if not layers:
        raise ValueError("no obstructions")
    passed(f"{os.path.basename(path)}: MACRO {top}, {len(pins)} pins with supplies, "
           f"obstructions on {len(layers)} layers")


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


def check_liberty(path, top, corner, ports, clocks):
    root = parse_liberty(open(path).read())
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
           f"clock-to-output up to {worst:.3f} ns")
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


def check_sdc(path, top, ports):
    text = open(path).read()
    if not re.search(rf"^current_design {re.escape(top)}\s*$", text, re.M):
        raise ValueError(f"no current_design {top}")
    clocks = re.findall(r"^create_clock .*\[get_ports \{?([\w\[\]]+)\}?\]", text, re.M)
    if not clocks:
        raise ValueError("no clocks")
    unknown = [clock for clock in clocks if clock not in ports]
    if unknown:
        raise ValueError(f"clock on {unknown[0]}, which is no port")
    passed(f"{os.path.basename(path)}: clocks on {', '.join(clocks)}")
    return clocks


def check_gds(path, top):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise ValueError("no GDSII header")
        if data[-4:] != b"\x00\x04\x04\x00" and b"\x00\x04\x04\x00" not in data[-2048:]:
            raise ValueError("no ENDLIB record at the end")
        name = top.encode()
        name += b"\x00" * (len(name) % 2)
        if data.find(bytes([0, len(name) + 4, 6, 6]) + name) < 0:
            raise ValueError(f"no structure {top}")
        size = len(data)
    passed(f"{os.path.basename(path)}: structure {top}, {size / 1e6:.1f} MB")


def run(label, check, *args):
    try:
        return check(*args)
    except (OSError, ValueError) as error:
        fail(f"{label}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--top", default="pcl_top")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()
    top = args.top

    def path(name):
        return os.path.join(args.views, name)

    names = [f"{top}.v", f"{top}.lef", f"{top}.sdc", f"{top}.gds"]
    names += [f"{top}_{corner}.{suffix}" for corner in args.corners for suffix in ("lib", "spef")]
    for name in names:
        if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0:
            fail(f"{name}: missing or empty")
    if failures:
        sys.exit(1)

    ports = run(f"{top}.v", check_netlist, path(f"{top}.v"), top)
    if ports is None:
        sys.exit(1)
    run(f"{top}.lef", check_lef, path(f"{top}.lef"), top, ports)
    clocks = run(f"{top}.sdc", check_sdc, path(f"{top}.sdc"), top, ports) or []
    run(f"{top}.gds", check_gds, path(f"{top}.gds"), top)
    arcs = {}
    for corner in args.corners:
        if corner not in CORNERS:
            fail(f"corner {corner} unknown")
            continue
        arcs[corner] = run(f"{top}_{corner}.lib", check_liberty, path(f"{top}_{corner}.lib"), top, corner, ports,
                           clocks)
        run(f"{top}_{corner}.spef", check_spef, path(f"{top}_{corner}.spef"), top)
    if arcs.get("fast") and arcs.get("slow"):
        compare_corners(arcs["fast"], arcs["slow"])
    else:
        fail("no fast and slow timing views to compare")

    if failures:
        print(f"views: {len(failures)} failed")
        sys.exit(1)
    print(f"views: all {len(names)} files pass")


if __name__ == "__main__":
    main()
