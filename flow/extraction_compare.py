#!/usr/bin/env python3
"""Net capacitance of the router's and the open extractor's parasitics of one layout, by the layer that carries most of each net."""
import argparse
import re
import statistics
import sys


def spef_totals(path):
    names = {}
    totals = {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
                continue
            if line.strip():
                in_map = False
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                totals[names.get(net, net).replace("\\", "")] = float(total)
    if not totals:
        sys.exit(f"no *D_NET lines in {path}")
    return totals


def routed_lengths(path):
    """Routed length of each net by layer, from the NETS section of a DEF."""
    with open(path) as layout:
        text = layout.read()
    if "\nNETS " not in text:
        sys.exit(f"no NETS section in {path}")
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    lengths = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        per_layer = lengths.setdefault(words[1].replace("\\", ""), {})
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*\S+\s+\S+\s*(?:\S+\s*)?\)\s*)+)", statement):
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)", wire.group(2)):
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    per_layer[wire.group(1)] = per_layer.get(wire.group(1), 0) + abs(nx - x) + abs(ny - y)
                x, y = nx, ny
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--open", required=True)
    args = parser.parse_args()
    router = spef_totals(args.router)
    opened = spef_totals(args.open)
    lengths = routed_lengths(args.layout)

    common = [net for net in router if net in opened and router[net] > 0]
    print(f"nets: router {len(router)}, open {len(opened)}, in both with capacitance {len(common)}")
    print(f"total capacitance (pF): router {sum(router[n] for n in common):.3f}, open {sum(opened[n] for n in common):.3f}")
    print(f"median open / router: {statistics.median(opened[n] / router[n] for n in common):.3f}")

    # by the layer with most of the net's length
    groups = {}
    for net in common:
        per_layer = lengths.get(net, {})
        layer = max(per_layer, key=per_layer.get) if per_layer else "unrouted"
        groups.setdefault(layer, []).append(net)
    print(f"{'layer':9} {'nets':>7} {'router pF':>10} {'open pF':>9} {'median open / router':>21}")
    for layer in sorted(groups, key=lambda name: (len(name), name)):
        nets = groups[layer]
        print(f"{layer:9} {len(nets):7d} {sum(router[n] for n in nets):10.3f} {sum(opened[n] for n in nets):9.3f} "
              f"{statistics.median(opened[n] / router[n] for n in nets):21.3f}")


if __name__ == "__main__":
    main()
