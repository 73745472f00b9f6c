#!/usr/bin/env python3
"""Order of the flops inside each scan chain by the clock tree.

Reads the chains as the layout stands after the clock tree (one line per
flop: chain, flop, x and y in microns, clock arrival in ps, and the clock path
as the cells from the root down to the cell that drives the flop's clock pin)
and the arrival at the output of each cell of the tree. Each chain keeps its
first and its last flop; the flops between them are ordered so that
neighbours share as much of their clock path as the chain allows: the flops of
one leaf cell of the tree follow each other, and leaves follow each other in
the order of the tree, so that a hop from one leaf to the next parts as low in
the tree as it can. Where the tree branches, the branch holding the chain's
first flop comes first and the one holding its last flop comes last; the other
branches, and the flops of a leaf, are taken nearest first by place.

Writes the new order of each chain, and for the old and the new order the
clock path that the two flops of each hop do not share: the cells below the
last cell that both clock paths pass (levels, the larger of the two sides) and
the arrival of both flops past the output of that cell added up (ps).
"""

import argparse
import math
import sys
from collections import defaultdict


def read_flops(path):
    chains = defaultdict(list)
    flops = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"scan order: {path} line {number}: {len(fields)} fields, 6 expected")
            chain, name, x, y, arrival, clock_path = fields
            if name in flops:
                sys.exit(f"scan order: {path} line {number}: {name} listed twice")
            flops[name] = {
                "chain": chain,
                "place": (float(x), float(y)),
                "arrival": float(arrival),
                "path": tuple(clock_path.split(",")) if clock_path else (),
            }
            chains[chain].append(name)
    return chains, flops


def read_nodes(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"scan order: {path} line {number}: {len(fields)} fields, 2 expected")
            arrivals[fields[0]] = float(fields[1])
    return arrivals


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(names, flops):
    xs = [flops[name]["place"][0] for name in names]
    ys = [flops[name]["place"][1] for name in names]
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def order_interior(interior, first, last, flops):
    """Interior flops in tree order, entered from the first flop and left
    towards the last."""
    result = []

    def visit(names, depth, entry, head, tail):
        # names: flops whose clock paths agree down to depth; head and tail:
        # the paths of the flops before and after this group, which decide
        # which branch comes first and which last.
        here = [n for n in names if len(flops[n]["path"]) <= depth]
        branches = defaultdict(list)
        for name in names:
            if len(flops[name]["path"]) > depth:
                branches[flops[name]["path"][depth]].append(name)
        # Flops clocked right at this level (no deeper cell) are one more
        # branch of their own.
        groups = list(branches.items())
        if here:
            groups.append((None, here))
        first_key = head[depth] if len(head) > depth else None
        last_key = tail[depth] if len(tail) > depth else None
        start = [g for g in groups if g[0] is not None and g[0] == first_key]
        end = [g for g in groups if g[0] is not None and g[0] == last_key and g[0] != first_key]
        middle = [g for g in groups if g not in start and g not in end]
        ordered = list(start)
        position = entry
        if start:
            position = centroid(start[0][1], flops)
        while middle:
            middle.sort(key=lambda g: distance(position, centroid(g[1], flops)))
            chosen = middle.pop(0)
            ordered.append(chosen)
            position = centroid(chosen[1], flops)
        ordered.extend(end)
        for key, members in ordered:
            if key is None:
                # A leaf: its flops nearest first from where the chain stands.
                remaining = list(members)
                point = result and flops[result[-1]]["place"] or entry
                while remaining:
                    remaining.sort(key=lambda n: (distance(point, flops[n]["place"]), n))
                    name = remaining.pop(0)
                    result.append(name)
                    point = flops[name]["place"]
            else:
                point = flops[result[-1]]["place"] if result else entry
                visit(members, depth + 1, point, head if key == first_key else (),
                      tail if key == last_key else ())

    visit(interior, 0, flops[first]["place"], flops[first]["path"], flops[last]["path"])
    return result


def unshared(a, b, flops, arrivals):
    pa, pb = flops[a]["path"], flops[b]["path"]
    common = 0
    while common < min(len(pa), len(pb)) and pa[common] == pb[common]:
        common += 1
    levels = max(len(pa), len(pb)) - common
    if levels == 0:
        return 0, 0.0
    base = arrivals.get(pa[common - 1], 0.0) if common else 0.0
    return levels, (flops[a]["arrival"] - base) + (flops[b]["arrival"] - base)


def hop_lines(chain, order, flops, arrivals):
    lines = []
    for a, b in zip(order, order[1:]):
        levels, delay = unshared(a, b, flops, arrivals)
        lines.append(f"{chain}\t{a}\t{b}\t{levels}\t{delay:.1f}")
    return lines


def summary(label, lines):
    levels = [int(line.split("\t")[3]) for line in lines]
    delays = sorted(float(line.split("\t")[4]) for line in lines)
    same = sum(1 for level in levels if level == 0)
    one = sum(1 for level in levels if level == 1)
    median = delays[len(delays) // 2] if delays else 0.0
    over = sum(1 for delay in delays if delay > 100.0)
    return (f"scan hops {label}: {len(lines)} hops, {same} within one leaf, {one} between sibling "
            f"leaves, {len(lines) - same - one} parting higher; unshared clock path median "
            f"{median:.1f} ps, {over} over 100 ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--flops", required=True, help="chains as they stand, one flop a line, in chain order")
    parser.add_argument("--nodes", required=True, help="arrival at the output of each cell of the clock tree")
    parser.add_argument("--order", required=True, help="new order, one chain a line")
    parser.add_argument("--hops", required=True, help="prefix of the hop reports, before and after")
    args = parser.parse_args()

    chains, flops = read_flops(args.flops)
    arrivals = read_nodes(args.nodes)
    before, after = [], []
    with open(args.order, "w") as out:
        for chain in sorted(chains, key=int):
            old = chains[chain]
            if len(old) > 2:
                new = [old[0]] + order_interior(old[1:-1], old[0], old[-1], flops) + [old[-1]]
            else:
                new = list(old)
            if sorted(new) != sorted(old) or new[0] != old[0] or new[-1] != old[-1]:
                sys.exit(f"scan order: chain {chain} lost or moved flops")
            out.write("\t".join([chain] + new) + "\n")
            before.extend(hop_lines(chain, old, flops, arrivals))
            after.extend(hop_lines(chain, new, flops, arrivals))
    header = "chain\tlaunch\tcapture\tlevels_unshared\tunshared_ps\n"
    for label, lines in (("before", before), ("after", after)):
        with open(f"{args.hops}_{label}.tsv", "w") as out:
            out.write(header + "\n".join(lines) + "\n")
        print(summary(label, lines))


if __name__ == "__main__":
    main()
