#!/usr/bin/env python3
"""Windows of a die that the sign-off's sampled DRC runs covered, together."""
import argparse
import glob
import math
import re
import sys

import klayout.db as db


def via_layers(path):
    """GDS layer and datatype of each routing via layer's drawing (V1 and up),
    from the kit's layer properties. V0 is left out: it lies inside the
    standard cells, which a window keeps whole, so a row of cells that
    crosses a window's edge brings V0 from up to a few um beyond it. At the
    top, V0 of cells below a window outvoted the window's own upper vias and
    mapped two windows of one draw to the same place."""
    with open(path) as properties:
        found = re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+V(\d+) drawing</name>", properties.read())
    layers = {(int(layer), int(datatype)) for layer, datatype, level in found if int(level) >= 1}
    if not layers:
        sys.exit(f"no via layers in {path}")
    return layers


def window_place(path, vias, step_x, step_y, margin, columns, lines):
    """Grid place of one window's GDS. Wires and cells that cross a window are
    kept whole, but vias are small, so each via layer votes, by its count of
    shapes, for the places whose window and margin hold all its vias."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = {}
    layers = {}
    voting = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) not in vias:
            continue
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        voting += 1
        box = region.bbox().to_dtype(layout.dbu)
        first_column = max(0, math.ceil((box.right - margin) / step_x - 1 - 1e-6))
        last_column = min(columns - 1, math.floor((box.left + margin) / step_x + 1e-6))
        first_line = max(0, math.ceil((box.top - margin) / step_y - 1 - 1e-6))
        last_line = min(lines - 1, math.floor((box.bottom + margin) / step_y + 1e-6))
        for column in range(first_column, last_column + 1):
            for line in range(first_line, last_line + 1):
                votes[(column, line)] = votes.get((column, line), 0) + region.count()
                layers[(column, line)] = layers.get((column, line), 0) + 1
    if not votes:
        sys.exit(f"{path}: no layer fits one window")
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        sys.exit(f"{path}: places {ranked[0][0]} and {ranked[1][0]} tie")
    # The place must hold every via layer of the window, or it is not the window's.
    if layers[ranked[0][0]] != voting:
        sys.exit(f"{path}: place {ranked[0][0]} holds the vias of {layers[ranked[0][0]]} of its {voting} via layers")
    return ranked[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
    parser.add_argument("--margin", type=float, default=0.6, help="margin of each window in um, which shapes overrun by up to 0.1 um")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--wanted", help="windows that must be drawn, as column,line lines (flow/eco_windows.py)")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a drc check")
    args = parser.parse_args()
    columns = math.ceil(args.width / args.window)
    lines = math.ceil(args.height / args.window)
    step_x = args.width / columns
    step_y = args.height / lines
    vias = via_layers(args.layers)
    covered = set()
    first_run = {}
    for run in args.runs:
        paths = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not paths:
            sys.exit(f"no window GDS in {run}/drc")
        drawn = set()
        for path in paths:
            drawn.add(window_place(path, vias, step_x, step_y, args.margin + 0.1, columns, lines))
        if len(drawn) != len(paths):
            sys.exit(f"{run}: {len(paths)} windows map to {len(drawn)} places")
        covered |= drawn
        for place in drawn:
            first_run.setdefault(place, run)
        print(f"{run}: {len(drawn)} windows, {len(covered)} of {columns * lines} covered so far")
    print(f"covered: {len(covered)} of {columns * lines} windows ({100.0 * len(covered) / (columns * lines):.1f}%)")
    if args.wanted:
        wanted = []
        with open(args.wanted) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                column, row = line.split(",")[:2]
                wanted.append((int(column), int(row)))
        if not wanted:
            sys.exit(f"{args.wanted}: no windows")
        missed = [place for place in wanted if place not in first_run]
        for place in wanted:
            print(f"window {place[0]},{place[1]}: " + (f"drawn by {first_run[place]}" if place in first_run else "never drawn"))
        print(f"wanted: {len(wanted) - len(missed)} of {len(wanted)} windows drawn")
        if missed:
            sys.exit(1)


if __name__ == "__main__":
    main()
