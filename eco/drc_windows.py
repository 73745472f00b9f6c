#!/usr/bin/env python3
"""Windows of a die that the sign-off's sampled DRC runs covered, together."""
import argparse
import glob
import math
import sys

import klayout.db as db


def window_centre(path, largest_x, largest_y):
    """Centre of the clipped shapes of one window's GDS. Layers whose shapes
    reach beyond a window and its margin were not clipped, and are left out."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    clipped = db.DBox()
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() <= largest_x and box.height() <= largest_y:
            clipped += box
    if clipped.empty():
        sys.exit(f"{path} holds no clipped shapes")
    return clipped.center()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--window", type=float, default=10.0, help="largest window side in um")
    parser.add_argument("--margin", type=float, default=0.6, help="margin of each window in um")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a drc check")
    args = parser.parse_args()
    columns = math.ceil(args.width / args.window)
    lines = math.ceil(args.height / args.window)
    step_x = args.width / columns
    step_y = args.height / lines
    covered = set()
    for run in args.runs:
        paths = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not paths:
            sys.exit(f"no window GDS in {run}/drc")
        drawn = set()
        for path in paths:
            centre = window_centre(path, args.window + 2 * args.margin + 0.05, args.window + 2 * args.margin + 0.05)
            drawn.add((int(centre.x // step_x), int(centre.y // step_y)))
        if len(drawn) != len(paths):
            sys.exit(f"{run}: {len(paths)} windows map to {len(drawn)} places")
        covered |= drawn
        print(f"{run}: {len(drawn)} windows, {len(covered)} of {columns * lines} covered so far")
    print(f"covered: {len(covered)} of {columns * lines} windows ({100.0 * len(covered) / (columns * lines):.1f}%)")


if __name__ == "__main__":
    main()
