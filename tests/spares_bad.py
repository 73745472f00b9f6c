#!/usr/bin/env python3
"""A copy of a layout's DEF with one planned spare inverter one drive larger
and another spare one site to the east, which the spare check must fail. The
names of both go to standard output."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan")
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    spares = []
    with open(arguments.plan) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) == 6 and fields[0] != "group" and not line.startswith("#"):
                spares.append(fields)
    inverters = [fields for fields in spares if re.match(r"^INVx[1-5]_", fields[2])]
    if not inverters:
        sys.exit("spares_bad: the plan has no spare inverter of drive 1 to 5")
    resized = inverters[0][1]
    others = [fields for fields in spares if fields[1] != resized]
    if not others:
        sys.exit("spares_bad: the plan has no second spare")
    moved = others[0][1]

    with open(arguments.source) as handle:
        lines = handle.readlines()
    step = None
    done = set()
    for index, line in enumerate(lines):
        if step is None and line.startswith("ROW "):
            step = int(re.search(r" STEP (\d+) ", line).group(1))
        found = re.match(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$", line, re.S)
        if not found or found.group(2) not in (resized, moved):
            continue
        if found.group(2) == resized:
            master = re.sub(r"^INVx(\d)", lambda drive: f"INVx{int(drive.group(1)) + 1}", found.group(4))
            lines[index] = found.group(1) + resized + found.group(3) + master + found.group(5)
            print(f"resized {resized} from {found.group(4)} to {master}")
        else:
            if step is None:
                sys.exit("spares_bad: no row before the components")
            rest = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          lambda place: f"( {int(place.group(1)) + step} {place.group(2)} )", found.group(5), count=1)
            lines[index] = found.group(1) + moved + found.group(3) + found.group(4) + rest
            print(f"moved {moved} by {step} database units, one site")
        done.add(found.group(2))
    if done != {resized, moved}:
        sys.exit(f"spares_bad: {sorted({resized, moved} - done)} not found in {arguments.source}")
    with open(arguments.copy, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
