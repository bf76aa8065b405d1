#!/usr/bin/env python3
"""Puts the path exceptions of the block's constraints into its timing model, which leaves them out."""

import argparse
import re
import sys

SETUP = ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling")
HOLD = ("hold_rising", "hold_falling", "removal_rising", "removal_falling")
DELAY = ("rising_edge", "falling_edge")

OBJECTS = re.compile(r"-(\w+)\s+\[get_(clocks|ports|pins|cells)\s+(?:\{([^}]*)\}|([^\]\s]+))\]")


class PathException:
    def __init__(self, command, text):
        self.command = command
        self.text = text
        self.flags = set(re.findall(r"(?<!\S)-(setup|hold|ignore_clock_latency|rise|fall)\b", text))
        self.lists = {}
        for option, kind, braced, bare in OBJECTS.findall(text):
            self.lists[option] = (kind, set((braced or bare).split()))
        value = re.search(r"\s(-?[\d.]+)\s*$", text)
        self.value = float(value.group(1)) if value else None
        unknown = set(self.lists) - {"from", "to"}
        if unknown or self.flags & {"rise", "fall"}:
            raise ValueError(f"{command} with -{' -'.join(sorted(unknown or self.flags & {'rise', 'fall'}))}, "
                             f"which a timing model cannot carry: {text}")
        if "from" not in self.lists:
            raise ValueError(f"{command} without -from: {text}")
        if command not in ("set_false_path", "set_max_delay"):
            raise ValueError(f"{command}, which a timing model cannot carry: {text}")

    def describe(self):
        words = [self.command]
        words += [f"-{flag}" for flag in sorted(self.flags)]
        for option in ("from", "to"):
            if option in self.lists:
                words.append(f"-{option} {' '.join(sorted(self.lists[option][1]))}")
        if self.value is not None:
            words.append(f"{self.value:g}")
        return " ".join(words)

    def sides(self):
        if self.command == "set_max_delay":
            return {"setup"}
        chosen = {side for side in ("setup", "hold") if side in self.flags}
        return chosen or {"setup", "hold"}

    def starts_at(self, starts):
        kind, names = self.lists["from"]
        return bool(names & starts.get(kind, set()))

    def ends_at(self, clock):
        if "to" not in self.lists:
            return True
        kind, names = self.lists["to"]
        return kind == "clocks" and clock in names


def read_sdc(path):
    """Clocks of each port's delays and the path exceptions, from an SDC that write_sdc wrote."""
    text = open(path).read().replace("\\\n", " ")
    inputs, outputs, exceptions = {}, {}, []
    for line in text.splitlines():
        line = line.strip()
        command = line.split(" ", 1)[0]
        if command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks (?:\{([^}]*)\}|([^\]\s]+))\]", line)
            ports = re.search(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]\s*$", line)
            if not clock or not ports:
                raise ValueError(f"unread port delay: {line[:120]}")
            table = inputs if command == "set_input_delay" else outputs
            for port in (ports.group(1) or ports.group(2)).split():
                table.setdefault(port, set()).add((clock.group(1) or clock.group(2)).strip())
        elif command in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            exceptions.append(PathException(command, line))
    return inputs, outputs, exceptions


class Liberty:
    TOKEN = re.compile(r"/\*.*?\*/|\"[^\"]*\"|[{}]", re.S)
    HEAD = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{")

    def __init__(self, text):
        self.text = text
        self.close = {}
        stack = []
        for match in self.TOKEN.finditer(text):
            if match.group() == "{":
                stack.append(match.start())
            elif match.group() == "}":
                if not stack:
                    raise ValueError(f"unbalanced brace at offset {match.start()}")
                self.close[stack.pop()] = match.start()
        if stack:
            raise ValueError(f"{len(stack)} groups left open")

    def children(self, head, close):
        """(kind, name, head, close) of the groups directly inside the group that starts at head."""
        position = self.text.index("{", head) + 1 if head >= 0 else 0
        while True:
            match = self.HEAD.search(self.text, position, close)
            if not match:
                return
            end = self.close[match.end() - 1]
            yield match.group(1), match.group(2).strip().strip('"'), match.start(), end
            position = end + 1

    def library(self):
        found = [group for group in self.children(-1, len(self.text)) if group[0] == "library"]
        if len(found) != 1:
            raise ValueError("no single library group")
        return found[0]

    def pins(self, cell_name):
        library = self.library()
        cells = [group for group in self.children(library[2], library[3])
                 if group[0] == "cell" and group[1] == cell_name]
        if not cells:
            raise ValueError(f"no cell({cell_name})")
        for kind, name, head, close in self.children(cells[0][2], cells[0][3]):
            if kind == "pin":
                yield name, head, close
            elif kind == "bus":
                for member in self.children(head, close):
                    if member[0] == "pin":
                        yield member[1], member[2], member[3]

    def attribute(self, head, close, name):
        """A simple attribute of the group at head, outside its subgroups."""
        body = self.text.index("{", head) + 1
        first = next(self.children(head, close), None)
        match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", self.text[body:first[2] if first else close])
        return match.group(1).strip() if match else None

    def arcs(self, head, close):
        """(related pin, timing type, sdf_cond, head, close) of a pin's timing groups."""
        for kind, _, start, end in self.children(head, close):
            if kind == "timing":
                yield (self.attribute(start, end, "related_pin"), self.attribute(start, end, "timing_type"),
                       self.attribute(start, end, "sdf_cond"), start, end)

    def arc_table(self, cell_name):
        table = {}
        for name, head, close in self.pins(cell_name):
            direction = self.attribute(head, close, "direction")
            for related, kind, condition, start, end in self.arcs(head, close):
                table.setdefault(name, []).append((related, kind, condition, start, end, direction))
        return table

    def template(self, name):
        library = self.library()
        for kind, group_name, start, end in self.children(library[2], library[3]):
            if group_name == name and kind.endswith("template"):
                return self.text[start:end + 1]
        raise ValueError(f"no template {name}")


def first_value(text):
    match = re.search(r"values\s*\(\s*\"\s*(-?[\d.eE+-]+)", text)
    return float(match.group(1)) if match else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="model on propagated clocks")
    parser.add_argument("--ideal", required=True, help="the same model on ideal clocks")
    parser.add_argument("--sdc", required=True, help="the constraints the model was written with, from write_sdc")
    parser.add_argument("--cell", default="pcl_top")
    parser.add_argument("--stamp", required=True, help="line that names the run and commit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        inputs, outputs, exceptions = read_sdc(args.sdc)
        model = Liberty(open(args.model).read())
        ideal = Liberty(open(args.ideal).read())
        arcs = model.arc_table(args.cell)
        ideal_arcs = ideal.arc_table(args.cell)
    except (OSError, ValueError) as error:
        sys.exit(f"model_exceptions: {error}")

    # False paths lose their arcs. A path under a max delay that ignores clock latency takes its setup arc from
    # the model on ideal clocks, which counts the block's part without its clock tree, as the top's max delay will.
    edits = {}
    templates = {}
    notes = []
    for exception in exceptions:
        done = []
        for pin, pin_arcs in sorted(arcs.items()):
            direction = pin_arcs[0][5]
            if direction not in ("input", "output"):
                sys.exit(f"model_exceptions: pin {pin} with direction {direction}")
            # A port without an input delay starts its paths itself
            starts = {"clocks": inputs[pin]} if pin in inputs else {"ports": {pin}}
            for related, kind, condition, start, end, _ in pin_arcs:
                if direction == "output":
                    if kind in DELAY and exception.starts_at({"clocks": {related}}) and \
                            any(exception.ends_at(clock) for clock in outputs.get(pin, {None})):
                        done.append(f"{pin} {kind} from {related} kept, since a delay arc cannot carry it")
                    continue
                side = "setup" if kind in SETUP else "hold" if kind in HOLD else None
                if side not in exception.sides() or not exception.starts_at(starts) or not exception.ends_at(related):
                    continue
                if exception.command == "set_false_path":
                    replacement = ""
                    done.append(f"{pin} {kind} to {related} removed")
                elif "ignore_clock_latency" in exception.flags:
                    same = [arc for arc in ideal_arcs.get(pin, []) if arc[:3] == (related, kind, condition)]
                    if len(same) != 1:
                        sys.exit(f"model_exceptions: {len(same)} arcs {pin} {kind} {related} in the ideal model")
                    replacement = ideal.text[same[0][3]:same[0][4] + 1]
                    # Its tables keep their own templates, renamed beside the model's
                    for used in sorted(set(re.findall(r"\w+\((\w+)\)\s*\{", replacement))):
                        templates[used] = ideal.template(used).replace(f"({used})", f"(ideal_{used})", 1)
                        replacement = re.sub(rf"\({used}\)", f"(ideal_{used})", replacement)
                    done.append(f"{pin} {kind} to {related} from the ideal-clock model "
                                f"({first_value(model.text[start:end])} ns became {first_value(replacement)} ns)")
                else:
                    done.append(f"{pin} {kind} to {related} kept, the top sets the same max delay")
                    continue
                if start in edits:
                    sys.exit(f"model_exceptions: two exceptions on {pin} {kind} to {related}")
                edits[start] = (end + 1, replacement)
        if exception.command == "set_false_path" and not done:
            done.append("the model has no such arc")
        done = list(dict.fromkeys(done))
        notes.append(f"exception: {exception.describe()}: {'; '.join(done) if done else 'no port path'}")

    # Edits from the end, so that the offsets before them hold
    text = model.text
    for start in sorted(edits, reverse=True):
        end, replacement = edits[start]
        text = text[:start] + replacement.rstrip() + text[end:]
    if templates:
        library = Liberty(text).library()
        cell = re.compile(r"^[ \t]*cell\s*\(", re.M).search(text, library[2])
        block = "".join(f"  {templates[name].strip()}\n" for name in sorted(templates))
        text = text[:cell.start()] + block + text[cell.start():]
    header = f"/* {args.stamp} */\n" + "".join(f"/* {note} */\n" for note in notes)
    Liberty(text).library()
    with open(args.out, "w") as handle:
        handle.write(header + text)
    for note in notes:
        print(note)


if __name__ == "__main__":
    main()
