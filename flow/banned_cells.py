#!/usr/bin/env python3
"""No banned cell of the kit update in a level's final layout."""

import argparse
import re
import sys


def components(path):
    """Instance name and master of every component of a DEF."""
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return found
            if inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match.group(1)] = match.group(2)
    sys.exit(f"banned cells: no COMPONENTS section ends in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banned", required=True, help="banned cells, one a line, with their replacement")
    parser.add_argument("layouts", nargs="+", help="NAME=DEF")
    arguments = parser.parse_args()
    with open(arguments.banned) as handle:
        banned = {line.split()[0] for line in handle if line.strip()}
    if not banned:
        sys.exit("banned cells: the banned list is empty")

    failed = False
    for layout in arguments.layouts:
        name, _, path = layout.partition("=")
        cells = components(path)
        if not cells:
            sys.exit(f"banned cells: no components read from {path}")
        left = sorted(instance for instance, master in cells.items() if master in banned)
        if left:
            failed = True
            print(f"MISS {name}: {len(left)} banned instances of {len(cells)}, such as {left[0]} ({cells[left[0]]})")
        else:
            print(f"ok {name}: none of the {len(banned)} banned cells among {len(cells)} instances")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
