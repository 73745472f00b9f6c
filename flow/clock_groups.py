#!/usr/bin/env python3
"""Clock arrival at the top's registers by unit and by port group, from the
register lists of the clock latency report at each corner."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")

# Units by instance name, the first match wins
UNITS = [
    (r"^g_slice\[(\d+)\]\.u_slice$", "slice {} clock pin"),
    (r"^g_port\[(\d+)\]\.u_ingress\.", "ingress of port {}"),
    (r"^g_port\[(\d+)\]\.u_dispatch\.", "dispatch of port {}"),
    (r"^g_slice\[(\d+)\]\.payload_q", "link of slice {}"),
    (r"^g_slice\[(\d+)\]\.u_result_landing\.", "result landing of slice {}"),
    (r"^g_slice\[(\d+)\]\.u_evict_landing\.", "eviction landing of slice {}"),
    (r"^g_result\[(\d+)\]\.u_merge\.", "result merge of port {}"),
    (r"^u_binv\.", "back-invalidation"),
    (r"^u_allocator\.", "allocator"),
    (r"^u_reg_port\.", "register port"),
    (r"^u_regs\.", "registers"),
    (r"", "hub control"),
]


def unit_of(name):
    for pattern, title in UNITS:
        found = re.match(pattern, name)
        if found:
            return title.format(*found.groups())
    return "hub control"


def read_set(folder):
    """Registers of one layout: name to clock, unit, place, ports and the
    arrival midway between early and late at each corner."""
    registers = {}
    for corner in CORNERS:
        path = os.path.join(folder, f"registers_{corner}.tsv")
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"clock groups: cannot read {path}: {error.strerror}")
        with handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows:
            sys.exit(f"clock groups: no register in {path}")
        for row in rows:
            entry = registers.setdefault(row["instance"], {
                "clock": row["clock"], "unit": unit_of(row["instance"]), "x": float(row["x"]),
                "y": float(row["y"]), "ports": [] if row["ports"] == "-" else row["ports"].split(","),
                "arrival": {}})
            entry["arrival"][corner] = (float(row["early"]) + float(row["late"])) / 2
    missing = [name for name, entry in registers.items() if len(entry["arrival"]) != len(CORNERS)]
    if missing:
        sys.exit(f"clock groups: {len(missing)} registers of {folder} lack a corner, such as {missing[0]}")
    return registers


def stats(values):
    return min(values), sum(values) / len(values), max(values)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sets", nargs="+", help="LABEL=FOLDER with registers_SS.tsv, _TT and _FF")
    parser.add_argument("--limit", action="append", default=[],
                        help="CLOCK=PS, the sign-off's port register limit from the mean")
    parser.add_argument("--list", type=int, default=10, help="earliest and latest registers to list")
    args = parser.parse_args()

    sets = []
    for item in args.sets:
        label, _, folder = item.partition("=")
        sets.append((label, read_set(folder or label)))
    limits = {clock: float(value) for clock, _, value in (item.partition("=") for item in args.limit)}

    lines = []
    for label, registers in sets:
        means = {}
        for clock in ("clk", "cfg_clk"):
            for corner in CORNERS:
                values = [entry["arrival"][corner] for entry in registers.values()
                          if entry["clock"] == clock and not entry["unit"].startswith("slice ")]
                if values:
                    means[(clock, corner)] = stats(values)

        # Every register of a clock
        lines.append(f"{label}: arrival in ps, midway between early and late, min / mean / max")
        rows = []
        for clock in ("clk", "cfg_clk"):
            count = sum(1 for entry in registers.values()
                        if entry["clock"] == clock and not entry["unit"].startswith("slice "))
            cells = [f"{clock}, every register", count]
            for corner in CORNERS:
                low, mean, high = means[(clock, corner)]
                cells.append(f"{low:.1f} / {mean:.1f} / {high:.1f}")
                cells.append(f"{high - low:.1f}")
            rows.append(cells)
        lines += table(["group", "count", "SS", "spread", "TT", "spread", "FF", "spread"], rows)
        lines.append("")

        # Units, by mean arrival at SS
        groups = defaultdict(list)
        for entry in registers.values():
            groups[(entry["clock"], entry["unit"])].append(entry)
        rows = []
        order = sorted(groups, key=lambda key: (key[0] != "clk", stats([e["arrival"]["SS"] for e in groups[key]])[1]))
        for clock, unit in order:
            members = groups[(clock, unit)]
            cells = [f"{unit} ({clock})", len(members)]
            for corner in CORNERS:
                low, mean, high = stats([entry["arrival"][corner] for entry in members])
                cells.append(f"{low:.1f} / {mean:.1f} / {high:.1f}")
            ys = [entry["y"] for entry in members]
            cells.append(f"{min(ys):.0f}-{max(ys):.0f}")
            rows.append(cells)
        lines += table(["unit", "count", "SS", "TT", "FF", "y um"], rows)
        lines.append("")

        # Port registers against the mean of every register of their clock
        ports = defaultdict(list)
        for entry in registers.values():
            for title in entry["ports"]:
                ports[(entry["clock"], title)].append(entry)
        rows = []
        for (clock, title), members in sorted(ports.items()):
            cells = [f"{title} ({clock})", len(members)]
            for corner in CORNERS:
                mean = means[(clock, corner)][1]
                early = min(entry["arrival"][corner] for entry in members) - mean
                late = max(entry["arrival"][corner] for entry in members) - mean
                cells.append(f"{early:+.1f} / {late:+.1f}")
            worst = max(abs(entry["arrival"][corner] - means[(clock, corner)][1])
                        for entry in members for corner in CORNERS)
            cells.append(f"{worst:.1f}")
            cells.append(f"{limits[clock]:.1f}" if clock in limits else "-")
            rows.append(cells)
        lines.append("Port registers, earliest and latest from the mean of every register of their clock (ps)")
        lines += table(["port group", "count", "SS", "TT", "FF", "worst", "limit"], rows)
        lines.append("")

        # Earliest and latest registers of clk at SS
        clocked = sorted((entry["arrival"]["SS"], name) for name, entry in registers.items()
                         if entry["clock"] == "clk" and not entry["unit"].startswith("slice "))
        for title, chosen in (("Earliest", clocked[:args.list]), ("Latest", clocked[-args.list:][::-1])):
            rows = []
            for _, name in chosen:
                entry = registers[name]
                rows.append([name, entry["unit"], f"{entry['x']:.1f}, {entry['y']:.1f}"]
                            + [f"{entry['arrival'][corner]:.1f}" for corner in CORNERS])
            lines.append(f"{title} clk registers at SS")
            lines += table(["register", "unit", "x, y um", "SS", "TT", "FF"], rows)
            lines.append("")

    # Mean of each unit in the later set against the first
    if len(sets) > 1:
        (first, before), (second, after) = sets[0], sets[-1]
        rows = []
        units = sorted({(entry["clock"], entry["unit"]) for entry in after.values()})
        for clock, unit in units:
            cells = [f"{unit} ({clock})"]
            for corner in CORNERS:
                old = [entry["arrival"][corner] for entry in before.values()
                       if (entry["clock"], entry["unit"]) == (clock, unit)]
                new = [entry["arrival"][corner] for entry in after.values()
                       if (entry["clock"], entry["unit"]) == (clock, unit)]
                cells.append(f"{stats(new)[1] - stats(old)[1]:+.1f}" if old else "-")
            rows.append(cells)
        lines.append(f"Mean arrival of {second} less that of {first} (ps)")
        lines += table(["unit", "SS", "TT", "FF"], rows)
        lines.append("")

    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
