#!/usr/bin/env python3
"""Exit 0 if two DEFs hold the same layout: equal line for line, but the members of a GROUPS entry in any order."""

import re
import sys

GROUP = re.compile(r"^(\s*- \S+ )(.*?)( \+ REGION \S+ ;)$")


def lines(path):
    text = open(path).read().split("\n")
    inside = False
    for number, line in enumerate(text, 1):
        if line.startswith("GROUPS "):
            inside = True
        elif line.startswith("END GROUPS"):
            inside = False
        elif inside:
            match = GROUP.match(line)
            if match:
                line = match.group(1) + " ".join(sorted(match.group(2).split())) + match.group(3)
        yield number, line


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_layout.py DEF DEF")
    first, second = list(lines(sys.argv[1])), list(lines(sys.argv[2]))
    for (number, one), (_, other) in zip(first, second):
        if one != other:
            print(f"same_layout: {sys.argv[1]} and {sys.argv[2]} differ at line {number}")
            sys.exit(1)
    if len(first) != len(second):
        print(f"same_layout: {sys.argv[1]} has {len(first)} lines, {sys.argv[2]} {len(second)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
