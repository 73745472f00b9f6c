#!/usr/bin/env python3
"""Nets whose wiring a metal-only ECO changed, found by comparing two DEFs, and the check that only the edited nets changed."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import DefError, read_lines, section, split_entry, units, via_layers, wiring_figures  # noqa: E402


def read_routed_nets(path):
    """Edited nets as the route listed them: name, pins, pins its new wiring reaches."""
    nets = {}
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            raise DefError(f"{path}: unparsed line {line.strip()}")
        nets[words[0]] = (int(words[1]), int(words[2]))
    if not nets:
        raise DefError(f"{path} lists no net")
    return nets


def route_violations(path):
    return sum(1 for line in read_lines(path) if line.startswith("violation type"))


def outside_nets(lines, nets):
    """Every line outside the NETS section, its count line left out."""
    return lines[:nets.start] + lines[nets.end:]


def compare(before_path, after_path, edited, drc_path):
    before_lines = read_lines(before_path)
    after_lines = read_lines(after_path)
    before = section(before_lines, "NETS", before_path)
    after = section(after_lines, "NETS", after_path)
    before_special = section(before_lines, "SPECIALNETS", before_path)
    after_special = section(after_lines, "SPECIALNETS", after_path)
    vias = via_layers(before_lines)
    vias.update(via_layers(after_lines))
    scale = units(before_lines)

    misses = []
    if outside_nets(before_lines, before) != outside_nets(after_lines, after):
        misses.append("the text outside NETS differs (components, pins, special nets or another section)")
    special_changed = [name for name in set(before_special.entries) | set(after_special.entries)
                       if before_special.entries.get(name) != after_special.entries.get(name)]
    for name in sorted(special_changed):
        misses.append(f"special net {name} changed")

    rows = []
    unchanged = 0
    for name in list(before.entries) + [name for name in after.entries if name not in before.entries]:
        old = before.entries.get(name)
        new = after.entries.get(name)
        if old == new:
            unchanged += 1
            continue
        old_head, old_wiring = split_entry(old) if old else ("", "")
        new_head, new_wiring = split_entry(new) if new else ("", "")
        connections = "new net" if old is None else "removed" if new is None else \
            "changed" if old_head != new_head else "same"
        if old_wiring == new_wiring:
            misses.append(f"net {name}: connections {connections}, wiring the same")
            continue
        old_layers, old_length = wiring_figures(old_wiring, vias, scale)
        new_layers, new_length = wiring_figures(new_wiring, vias, scale)
        rows.append((name, connections, old_layers, new_layers, old_length, new_length))

    changed = {row[0] for row in rows}
    for name in sorted(changed - set(edited)):
        misses.append(f"net {name} changed wiring and is not in the edit list")
    for name in sorted(set(edited) - changed):
        misses.append(f"edited net {name} kept its wiring")

    for name in sorted(edited):
        pins, reached = edited[name]
        if pins > 1 and reached < pins:
            misses.append(f"edited net {name}: {reached} of {pins} pins reached by its wiring")

    violations = route_violations(drc_path)
    if violations:
        misses.append(f"{violations} routing violations left in {drc_path}")

    summary = {
        "nets": len(set(before.entries) | set(after.entries)),
        "unchanged": unchanged,
        "special": len(before_special.entries),
        "special_changed": len(special_changed),
        "violations": violations,
    }
    return rows, misses, summary


def layer_text(layers):
    return " ".join(layers) if layers else "-"


def write_report(handle, rows, misses, summary, arguments):
    print(f"ECO route report: {arguments.before} against {arguments.after}", file=handle)
    print(f"{summary['nets']} nets compared: {len(rows)} changed wiring, {summary['unchanged']} unchanged entries; "
          f"{summary['special']} special nets, {summary['special_changed']} changed", file=handle)
    print(f"routing violations: {summary['violations']} ({arguments.drc})", file=handle)
    print("", file=handle)
    print(f"{'net':<32} {'connections':<11} {'layers before':<16} {'layers after':<16} "
          f"{'um before':>10} {'um after':>10}", file=handle)
    for name, connections, old_layers, new_layers, old_length, new_length in rows:
        print(f"{name:<32} {connections:<11} {layer_text(old_layers):<16} {layer_text(new_layers):<16} "
              f"{old_length:>10.3f} {new_length:>10.3f}", file=handle)
    print("", file=handle)
    for miss in misses:
        print(f"MISS {miss}", file=handle)
    verdict = "FAIL" if misses else "PASS"
    print(f"ECO route check: {verdict}, {len(misses)} misses", file=handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="routed DEF before the ECO")
    parser.add_argument("--after", required=True, help="patched DEF")
    parser.add_argument("--edited", required=True, help="edited nets as the route listed them")
    parser.add_argument("--drc", required=True, help="the detailed router's violation report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        edited = read_routed_nets(arguments.edited)
        rows, misses, summary = compare(arguments.before, arguments.after, edited, arguments.drc)
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f"route report: {error}")
    with open(arguments.out, "w") as handle:
        write_report(handle, rows, misses, summary, arguments)
    write_report(sys.stdout, rows, misses, summary, arguments)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
