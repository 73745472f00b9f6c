#!/usr/bin/env python3
"""Patched DEF of a metal-only ECO: the base DEF with the NETS entries of the routed nets taken from the route's own DEF."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import DefError, read_lines, section  # noqa: E402


def read_names(path):
    names = []
    for line in read_lines(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            names.append(words[0])
    if not names:
        raise DefError(f"{path} names no net")
    return names


def splice(base_lines, routed_lines, names, base_path, routed_path):
    base = section(base_lines, "NETS", base_path)
    routed = section(routed_lines, "NETS", routed_path)
    entries = dict(base.entries)
    for name in names:
        if name not in routed.entries:
            raise DefError(f"{routed_path} has no NETS entry {name}")
        entries[name] = routed.entries[name]
    # New nets go last, in the order the route wrote them.
    order = list(base.entries) + [name for name in routed.entries if name in names and name not in base.entries]
    header = f"NETS {len(order)} ;\n"
    body = [line for name in order for line in entries[name]]
    return base_lines[:base.start] + [header] + body + base_lines[base.end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--routed", required=True, help="DEF written by the ECO route")
    parser.add_argument("--nets", required=True, help="nets to take from the route, one a line (first word)")
    parser.add_argument("--extra", action="append", default=[],
                        help="a further net to take from the route, for the check's failing case")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        names = read_names(arguments.nets) + arguments.extra
        lines = splice(read_lines(arguments.base), read_lines(arguments.routed), set(names),
                       arguments.base, arguments.routed)
    except DefError as error:
        sys.exit(f"def splice: {error}")
    with open(arguments.out, "w") as handle:
        handle.writelines(lines)
    print(f"def splice: {len(set(names))} nets taken from {arguments.routed} into {arguments.out}")


if __name__ == "__main__":
    main()
