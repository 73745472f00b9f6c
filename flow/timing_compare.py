#!/usr/bin/env python3
"""The flow's final slacks against the sign-off's, layout by layout."""

import argparse
import json
import math
import os
import re
import sys

FIRST_LINE = re.compile(
    r"^(\S+) (\S+) (\S+) setup (-?\d+\.\d{4,}) hold (-?\d+\.\d{4,})$")


def flow_figure(folder, level, mode, corner, check):
    """The flow's slack in ns, or the reason there is none."""
    path = os.path.join(folder, f"{mode}_{corner}.txt")
    try:
        with open(path) as report:
            line = report.readline().rstrip("\n")
    except OSError as error:
        return None, f"{path}: {error.strerror}"
    match = FIRST_LINE.match(line)
    if not match:
        return None, f"{path}: first line not read: {line!r}"
    if match.group(1, 2, 3) != (level, mode, corner):
        return None, f"{path}: is of {' '.join(match.group(1, 2, 3))}"
    value = float(match.group(4) if check == "setup" else match.group(5))
    return value, None


def signoff_figures(path):
    """The report's figures, or the reason there are none."""
    try:
        with open(path) as report:
            figures = json.load(report).get("figures")
    except (OSError, ValueError) as error:
        return None, f"{path}: {error}"
    if not isinstance(figures, dict):
        return None, f"{path}: no figures"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=3, action="append", required=True,
                        metavar=("NAME", "FLOW_FOLDER", "REPORT"),
                        help="layout name (LEVEL, with a grade such as _900 and an _eco suffix or not), folder of the flow's "
                             "MODE_CORNER.txt files, sign-off report.json")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--checks", nargs="+", default=["setup:SS", "hold:FF"],
                        help="CHECK:CORNER pairs, CHECK setup or hold")
    parser.add_argument("--tolerance-ps", type=float, default=3.0)
    arguments = parser.parse_args()

    checks = []
    for item in arguments.checks:
        check, _, corner = item.partition(":")
        if check not in ("setup", "hold") or not corner:
            parser.error(f"--checks: {item} is not setup:CORNER or hold:CORNER")
        checks.append((check, corner))

    rows = []
    misses = []
    for name, folder, report in arguments.layout:
        level = re.sub(r"(_(eco|\d+))+$", "", name)
        figures, problem = signoff_figures(report)
        if problem:
            misses.append(f"{name}: {problem}")
        for mode in arguments.modes:
            for check, corner in checks:
                flow, flow_problem = flow_figure(folder, level, mode, corner, check)
                key = f"{check}_slack_{mode}_{corner}_ns"
                signoff = None
                if figures is not None:
                    signoff = figures.get(key)
                    if not isinstance(signoff, (int, float)) or not math.isfinite(signoff):
                        misses.append(f"{name} {mode} {check} {corner}: {report} has no figure {key}")
                        signoff = None
                if flow_problem:
                    misses.append(f"{name} {mode} {check} {corner}: {flow_problem}")
                difference = None
                if flow is not None and signoff is not None:
                    difference = (flow - signoff) * 1000.0
                    if abs(difference) > arguments.tolerance_ps:
                        misses.append(f"{name} {mode} {check} {corner}: flow {flow * 1000:+.1f} ps, "
                                      f"sign-off {signoff * 1000:+.1f} ps, {difference:+.1f} ps apart")
                rows.append((name, mode, corner, check, flow, signoff, difference))

    def ps(value):
        return "-" if value is None else f"{value * 1000:+.1f}"

    print(f"{'layout':<18} {'mode':<6} {'corner':<6} {'check':<6} {'flow ps':>9} {'sign-off ps':>12} {'diff ps':>8}")
    for name, mode, corner, check, flow, signoff, difference in rows:
        apart = "-" if difference is None else f"{difference:+.1f}"
        print(f"{name:<18} {mode:<6} {corner:<6} {check:<6} {ps(flow):>9} {ps(signoff):>12} {apart:>8}")
    for miss in misses:
        print(f"MISS {miss}")
    compared = sum(1 for row in rows if row[6] is not None)
    print(f"timing compare: {compared} of {len(rows)} figures compared, {len(misses)} misses, "
          f"tolerance {arguments.tolerance_ps:g} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
