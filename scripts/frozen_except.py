#!/usr/bin/env python3
"""The [frozen] except list of an ECO's sign-off configuration, from the ECO stage's change report.

The start cells that the ECO removed and those that it moved are listed, each group under a comment, in names as
sign-off prints them. Seen to fail on a change report without its removed section.
"""

import argparse
import sys


def sections(path):
    found = {}
    current = None
    for line in open(path):
        if line and not line[0].isspace() and line.strip() in ("added", "removed", "resized", "moved"):
            current = line.strip()
            found[current] = []
        elif current and line.startswith("  ") and line.strip():
            found[current].append(line.split()[0].replace("\\", ""))
        elif not line.strip():
            current = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("changes", help="the ECO stage's change report (reports/eco1_changes.txt)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    found = sections(args.changes)
    for name in ("removed", "moved"):
        if name not in found:
            sys.exit(f"frozen_except: no {name} section in {args.changes}")
    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/frozen_except.py from {args.changes}; do not edit\n")
        handle.write(f"# {len(found['removed'])} start cells removed and {len(found['moved'])} moved\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in found["removed"] + found["moved"]:
            handle.write(f'    "{name}",\n')
        handle.write("]\n")
    print(f"frozen_except: {len(found['removed'])} removed and {len(found['moved'])} moved cells in {args.out}")


if __name__ == "__main__":
    main()
