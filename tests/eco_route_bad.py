#!/usr/bin/env python3
"""A copy of a patched DEF with one wire of a net outside the edits moved by a track, which the ECO route check must fail."""

import argparse
import re
import sys

VERTICAL = re.compile(r"^(      NEW M3 \( )(\d+)( \d+ \) \( \* \d+ \)\s*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", help="edited nets as the route listed them")
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    edited = {line.split()[0] for line in open(arguments.edited) if line.split()}
    lines = open(arguments.source).readlines()
    inside = False
    net = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.startswith("    - "):
            net = line.split()[1]
        found = VERTICAL.match(line) if inside and net not in edited else None
        if found:
            # One M3 track to the east
            lines[index] = found.group(1) + str(int(found.group(2)) + 36) + found.group(3)
            with open(arguments.copy, "w") as handle:
                handle.writelines(lines)
            print(f"eco route bad: an M3 wire of {net} moved by 36 nm in {arguments.copy}")
            return
    sys.exit("eco route bad: no vertical M3 wire outside the edits")


if __name__ == "__main__":
    main()
