#!/usr/bin/env python3
"""Pin order of a level for the hand-off, from its DEF: each signal pin with
its edge, its place along that edge, layer and coordinates."""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit("pin order: no units, die area or pin section in " + arguments.def_file)
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())

    pins = []
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        layer = re.search(r"\+ LAYER (\w+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not (direction and layer and place):
            sys.exit(f"pin order: pin {name} has no direction, layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        distance = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distance, key=distance.get)
        along = y if edge in ("west", "east") else x
        pins.append((edge, along, name, direction.group(1).lower(), layer.group(1), x, y))
    if not pins:
        sys.exit("pin order: no signal pins")

    # West and east edges are ordered from south to north, the others from west to east.
    pins.sort(key=lambda pin: (("west", "north", "east", "south").index(pin[0]), pin[1], pin[2]))
    rows = []
    index = {}
    for edge, _, name, direction, layer, x, y in pins:
        index[edge] = index.get(edge, 0) + 1
        rows.append([name, direction, edge, index[edge], layer, f"{x / scale:.3f}", f"{y / scale:.3f}"])

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "order", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    counts = ", ".join(f"{edge} {count}" for edge, count in index.items())
    print(f"pin order: {len(rows)} signal pins ({counts})")


if __name__ == "__main__":
    main()
