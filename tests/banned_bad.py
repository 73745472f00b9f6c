#!/usr/bin/env python3
"""A copy of a final layout's DEF with one banned cell put back, which the
banned-cell check must fail."""

import argparse
import re
import sys


def banned_back(lines, banned):
    """The first replaced cell gets its banned master again."""
    back = {replacement: cell for cell, replacement in banned}
    for index, line in enumerate(lines):
        found = re.match(r"^(\s*-\s+\S+\s+)(\S+)(.*)$", line, re.S)
        if found and found.group(2) in back:
            lines[index] = found.group(1) + back[found.group(2)] + found.group(3)
            return lines
    sys.exit("banned_bad: no replacement cell found")


FAULTS = {"banned_back": banned_back}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("banned")
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    with open(arguments.banned) as handle:
        banned = [tuple(line.split()) for line in handle if line.strip()]
    with open(arguments.source) as handle:
        lines = handle.readlines()
    lines = FAULTS[arguments.fault](lines, banned)
    with open(arguments.copy, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
