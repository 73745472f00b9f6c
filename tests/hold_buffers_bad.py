#!/usr/bin/env python3
"""Copy of a netlist with a chain of extra hold buffers in front of one scan input."""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"^(\s*\.SI\()([^()\s]+)(\)[,)]*;?\s*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--cells", type=int, default=30000)
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        lines = handle.readlines()

    # The first scan input of a flop gets the chain, and the chain's end
    # takes the net that fed it.
    found = next((index for index, line in enumerate(lines) if SCAN_INPUT.match(line)), None)
    if found is None:
        sys.exit("hold_buffers_bad: no scan input found")
    match = SCAN_INPUT.match(lines[found])
    source_net = match.group(2)
    lines[found] = f"{match.group(1)}extra_hold_{arguments.cells}{match.group(3)}"

    wires = [f" wire extra_hold_{index};\n" for index in range(1, arguments.cells + 1)]
    cells = []
    for index in range(1, arguments.cells + 1):
        driver = source_net if index == 1 else f"extra_hold_{index - 1}"
        cells.append(f" HB1xp67_ASAP7_75t_L extra_hold_cell_{index} (.A({driver}),\n"
                     f"    .Y(extra_hold_{index}));\n")
    first_wire = next(index for index, line in enumerate(lines) if line.startswith(" wire "))
    end = max(index for index, line in enumerate(lines) if line.startswith("endmodule"))
    lines = lines[:first_wire] + wires + lines[first_wire:end] + cells + lines[end:]
    with open(arguments.copy, "w") as handle:
        handle.writelines(lines)
    print(f"hold_buffers_bad: {arguments.cells} HB1xp67 cells in front of the scan input fed by {source_net}")


if __name__ == "__main__":
    main()
