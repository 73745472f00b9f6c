#!/usr/bin/env python3
"""ECO layout against its signed-off start: no banned cell, outline, pins and
macros unchanged, and few changes beyond the banned cells."""

import argparse
import re
import sys

FILL = re.compile(r"^FILLER")
CHANGE_LIMIT_PERCENT = 5.0


def read_def(path):
    """Die area, pin section and components {name: (master, place)} of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"eco check: {error}")
    die = None
    pins = []
    components = {}
    section = None
    with handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "pins":
                pins.append(line.strip())
            elif section == "components":
                found = re.match(r"^\s*-\s+(\S+)\s+(\S+)(.*?);?\s*$", line)
                if found:
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", found.group(3))
                    components[found.group(1)] = (found.group(2), place.group(2, 3, 4) if place else None)
                elif line.strip() and not line.strip().startswith("+"):
                    sys.exit(f"eco check: unread component line in {path}: {line.strip()[:80]}")
    if die is None or not pins or not components:
        sys.exit(f"eco check: {path} lacks its die area, pins or components")
    unplaced = [name for name, (master, place) in components.items() if place is None]
    if unplaced:
        sys.exit(f"eco check: no place read for {len(unplaced)} components of {path}, such as {unplaced[0]}")
    return die, pins, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="signed-off DEF")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--banned", required=True, help="banned cells, one a line, with their replacement")
    parser.add_argument("--macros", default=r"^(fakeram_|sf_slice$)", help="masters of macros and blocks")
    arguments = parser.parse_args()

    with open(arguments.banned) as handle:
        banned = {line.split()[0] for line in handle if line.strip()}
    if not banned:
        sys.exit("eco check: the banned list is empty")
    macro = re.compile(arguments.macros)

    start_die, start_pins, start = read_def(arguments.start)
    eco_die, eco_pins, eco = read_def(arguments.eco)
    misses = []

    if start_die != eco_die:
        misses.append(f"die area changed: {start_die} to {eco_die}")
    if start_pins != eco_pins:
        misses.append("pins changed in shape, place or order")

    left = sorted(name for name, (master, _) in eco.items() if master in banned)
    if left:
        misses.append(f"{len(left)} banned instances remain, such as {left[0]} ({eco[left[0]][0]})")

    # Changes beyond the banned cells, fill left out on both sides
    counted = {name: value for name, value in start.items() if not FILL.match(value[0])}
    swapped = added = removed = resized = moved = 0
    macros = 0
    for name, (master, place) in counted.items():
        if macro.search(master):
            macros += 1
            if eco.get(name) != (master, place):
                misses.append(f"macro {name} changed or moved")
            continue
        if master in banned:
            swapped += 1
            continue
        if name not in eco:
            removed += 1
        elif eco[name][0] != master:
            resized += 1
        elif eco[name][1] != place:
            moved += 1
    added = sum(1 for name, (master, _) in eco.items() if name not in start and not FILL.match(master))
    changed = added + removed + resized + moved
    total = len(counted)
    share = 100.0 * changed / total

    print(f"instances without fill: {total} at the start, {macros} of them macros")
    print(f"banned instances replaced: {swapped}; left: {len(left)}")
    print(f"changed beyond the banned: {changed} ({share:.2f}%; added {added}, removed {removed}, "
          f"resized {resized}, moved {moved}), limit {CHANGE_LIMIT_PERCENT}%")
    if share >= CHANGE_LIMIT_PERCENT:
        misses.append(f"{share:.2f}% of the instances changed beyond the banned ones")

    for miss in misses:
        print(f"MISS {miss}")
    print("ECO CHECK " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
