#!/usr/bin/env python3
"""DRC windows of a die that an ECO changed: those that the wiring of its
changed nets crosses, in the base or the ECO, and those that hold the cells
on them whose connections changed (the spares used). The grid is that of
flow/drc_windows.py."""
import argparse
import math
import re
import sys

import def_nets

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"eco windows: {message}")


def wiring_boxes(entry):
    """Boxes of the wires of one NETS entry, a segment or a via each, in DEF units"""
    boxes = []
    text = "".join(entry)
    for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", text)[1:]:
        points = []
        x = y = None
        for found in POINT.finditer(part):
            x = x if found.group(1) == "*" else int(found.group(1))
            y = y if found.group(2) == "*" else int(found.group(2))
            if x is None or y is None:
                fail(f"a wire starts with '*': {part.strip()[:60]}")
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
            boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes


def pins(entry):
    head = "".join(entry).split("+")[0]
    return {(inst, pin) for inst, pin in PIN.findall(head) if inst != "PIN"}


def components(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s+- (\S+) \S+ \+ \w+ \( (\d+) (\d+) \)", line)
                if found:
                    places[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if not places:
        fail(f"{path}: no placed components")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--out", required=True, help="windows as column,line")
    args = parser.parse_args()

    try:
        base = def_nets.section(def_nets.read_lines(args.base), "NETS", args.base)
        eco = def_nets.section(def_nets.read_lines(args.eco), "NETS", args.eco)
    except def_nets.DefError as error:
        fail(str(error))
    columns = math.ceil(args.width / args.window)
    lines = math.ceil(args.height / args.window)
    step_x = args.width / columns * 1000
    step_y = args.height / lines * 1000

    changed = sorted(name for name in set(base.entries) | set(eco.entries)
                     if base.entries.get(name) != eco.entries.get(name))
    if not changed:
        fail("the two DEFs have the same nets")
    windows = {}
    cells = set()
    for name in changed:
        for entry in (base.entries.get(name), eco.entries.get(name)):
            if entry is None:
                continue
            for x1, y1, x2, y2 in wiring_boxes(entry):
                for column in range(int(x1 // step_x), int(x2 // step_x) + 1):
                    for line in range(int(y1 // step_y), int(y2 // step_y) + 1):
                        windows.setdefault((column, line), set()).add(name)
        before = pins(base.entries.get(name, []))
        after = pins(eco.entries.get(name, []))
        cells |= {inst for inst, _ in before ^ after}
    places = components(args.eco)
    for inst in sorted(cells):
        if inst not in places:
            fail(f"{inst} is not placed in {args.eco}")
        x, y = places[inst]
        windows.setdefault((int(x // step_x), int(y // step_y)), set()).add(inst)

    with open(args.out, "w") as out:
        out.write(f"# Windows that the ECO changed, written by flow/eco_windows.py from {args.base} and {args.eco}\n")
        for (column, line), names in sorted(windows.items()):
            out.write(f"{column},{line},{' '.join(sorted(names))}\n")
    print(f"eco windows: {len(changed)} changed nets and {len(cells)} reconnected cells cross "
          f"{len(windows)} of {columns * lines} windows")


if __name__ == "__main__":
    main()
