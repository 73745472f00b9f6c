#!/usr/bin/env python3
"""Places of the spare-cell groups of one level, from its floorplan.

Two covers of the rows are tried and the one with fewer groups is kept: a
greedy one, where each new group stands where it covers most of the row
sites still open, and a sweep from the bottom, where each new group covers
the lowest open site and stands as high and covers as much as it can. Either
goes on until every site has a whole group within the limit. A group is one run of cells in one row,
placed around its centre and around taps and blockages. Groups that others
make redundant are then dropped."""
import argparse
import bisect
import heapq
import math
import sys


def fail(message):
    sys.exit(f"spare plan: {message}")


def read_floor(path):
    site = None
    rows, obstacles, cells = [], [], []
    with open(path) as floor:
        for number, line in enumerate(floor, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "site" and len(fields) == 3:
                site = (int(fields[1]), int(fields[2]))
            elif kind == "row" and len(fields) == 6:
                rows.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), fields[5]))
            elif kind == "obstacle" and len(fields) == 5:
                obstacles.append(tuple(int(value) for value in fields[1:]))
            elif kind == "cell" and len(fields) == 3:
                cells.append((fields[1], int(fields[2])))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if site is None or not rows or not cells:
        fail(f"{path}: no site, rows or group cells")
    return site, rows, obstacles, cells


def row_samples(rows, step_x, every_row, margin=0):
    """Sites of the rows, every step_x along a row and in every n-th row,
    margin from the row's ends, each with its row."""
    by_height = sorted({row[1] for row in rows})
    kept = set(by_height[::every_row])
    samples = []
    for row in rows:
        x1, y1, x2, y2, _ = row
        if y1 not in kept:
            continue
        y = (y1 + y2) / 2
        x = x1 + margin + step_x / 2
        while x <= x2 - margin:
            samples.append((x, y, row))
            x += step_x
    return samples


def cover(samples, candidates, reach_x, reach, strategy):
    """Candidates, by index, chosen until every sample is covered. A group of
    half width reach_x covers a sample when its far end lies within reach."""
    bucket = reach + reach_x
    grid = {}
    for index, (x, y) in enumerate(samples):
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    covers = []
    for cx, cy in candidates:
        covered = set()
        bx, by = int(cx // bucket), int(cy // bucket)
        for gx in (bx - 1, bx, bx + 1):
            for gy in (by - 1, by, by + 1):
                for index in grid.get((gx, gy), ()):
                    x, y = samples[index]
                    if (abs(x - cx) + reach_x) ** 2 + (y - cy) ** 2 <= reach * reach:
                        covered.add(index)
        covers.append(covered)

    if strategy == "greedy":
        # Each new group where it covers most of the sites still open
        uncovered = set(range(len(samples)))
        heap = [(-len(covered), index) for index, covered in enumerate(covers)]
        heapq.heapify(heap)
        chosen = []
        while uncovered:
            if not heap:
                fail(f"{len(uncovered)} row sites cannot be covered")
            _, index = heapq.heappop(heap)
            fresh = len(covers[index] & uncovered)
            if fresh == 0:
                continue
            if heap and -fresh > heap[0][0]:
                heapq.heappush(heap, (-fresh, index))
                continue
            chosen.append(index)
            uncovered -= covers[index]
    else:
        # A sweep from the lowest site that no group covers yet: of the centres
        # that cover it, those within 4 um of the highest are taken, and of them
        # the one that covers most. Along a strip of rows this spaces the groups
        # as far apart as the limit allows.
        covering = {}
        for index, covered in enumerate(covers):
            for sample in covered:
                covering.setdefault(sample, []).append(index)
        uncovered = set(range(len(samples)))
        order = sorted(uncovered, key=lambda index: (samples[index][1], samples[index][0]))
        chosen = []
        for lowest in order:
            if lowest not in uncovered:
                continue
            if lowest not in covering:
                fail(f"row site ({samples[lowest][0] / 1000:.1f}, {samples[lowest][1] / 1000:.1f}) um cannot be covered")
            highest = max(candidates[index][1] for index in covering[lowest])
            near = [index for index in covering[lowest] if candidates[index][1] >= highest - 4000]
            best = max(near, key=lambda index: (len(covers[index] & uncovered), candidates[index][1], -candidates[index][0]))
            chosen.append(best)
            uncovered -= covers[best]

    # Redundant groups, the last chosen first
    count = {}
    for index in chosen:
        for sample in covers[index]:
            count[sample] = count.get(sample, 0) + 1
    kept = []
    for index in reversed(chosen):
        if all(count[sample] > 1 for sample in covers[index]):
            for sample in covers[index]:
                count[sample] -= 1
        else:
            kept.append(index)
    return kept


def blocked_intervals(row, obstacles):
    x1, y1, x2, y2, _ = row
    intervals = []
    for ox1, oy1, ox2, oy2 in obstacles:
        if oy1 < y2 and oy2 > y1 and ox1 < x2 and ox2 > x1:
            intervals.append((ox1, ox2))
    return sorted(intervals)


def place_group(row, obstacles, cells, centre_x, site_width):
    """Cell places of a group in a row, from the site nearest its left end,
    or None if the row can't hold it."""
    x1, _, x2, _, _ = row
    width = sum(cell_width for _, cell_width in cells)
    start = centre_x - width / 2
    start = x1 + max(0, round((start - x1) / site_width)) * site_width
    blocked = blocked_intervals(row, obstacles)
    places = []
    x = start
    for master, cell_width in cells:
        moved = True
        while moved:
            moved = False
            for bx1, bx2 in blocked:
                if bx1 < x + cell_width and bx2 > x:
                    x = x1 + math.ceil((bx2 - x1) / site_width) * site_width
                    moved = True
        if x + cell_width > x2:
            return None
        places.append((master, x))
        x += cell_width
    if places[-1][1] + cells[-1][1] - places[0][1] > 2 * width:
        return None
    return places


def group_centres(groups, widths):
    centres = []
    for row, places in groups:
        y = (row[1] + row[3]) / 2
        centres.append([(x + widths[master] / 2, y) for master, x in places])
    return centres


def far_end(samples, centres, bucket):
    """Distance from each sample to the far end of its nearest whole group"""
    near = {}
    for group in centres:
        gx, gy = group[0]
        key = (int(gx // bucket), int(gy // bucket))
        for kx in (key[0] - 1, key[0], key[0] + 1):
            for ky in (key[1] - 1, key[1], key[1] + 1):
                near.setdefault((kx, ky), []).append(group)
    distances = []
    for x, y in samples:
        distances.append(min((max(math.hypot(x - cx, y - cy) for cx, cy in group)
                              for group in near.get((int(x // bucket), int(y // bucket)), [])), default=math.inf))
    return distances


def plan(strategy, samples, candidates, cells, obstacles, by_height, heights, half_width, limit, args, site_width, unit):
    widths = dict(cells)
    # Groups for the sites that no placed group covers yet, until none is left
    groups = []
    taken = list(obstacles)
    open_sites = samples
    for attempt in range(4):
        chosen = cover(open_sites, [(x, y) for x, y, _ in candidates], half_width, limit - 0.5 * unit, strategy)
        for index in sorted(chosen, key=lambda index: (candidates[index][1], candidates[index][0])):
            centre_x, _, row = candidates[index]
            level = heights.index(row[1])
            placed = None
            for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
                if not 0 <= level + step < len(heights):
                    continue
                for other in by_height[heights[level + step]]:
                    if other[0] + half_width <= centre_x <= other[2] - half_width:
                        places = place_group(other, taken, cells, centre_x, site_width)
                        if places:
                            placed = (other, places)
                            break
                if placed:
                    break
            if placed is None:
                fail(f"no row holds a group near ({centre_x / unit:.1f}, {row[1] / unit:.1f}) um")
            groups.append(placed)
            for master, x in placed[1]:
                taken.append((x, placed[0][1], x + widths[master], placed[0][3]))
        distances = far_end(samples, group_centres(groups, widths), args.limit * unit)
        open_sites = [site for site, distance in zip(samples, distances) if distance > limit]
        if not open_sites:
            break
    if open_sites:
        x, y = open_sites[0]
        fail(f"{len(open_sites)} row sites, such as ({x / unit:.1f}, {y / unit:.1f}) um, have no whole group within {args.limit:.0f} um")
    return groups, max(distances)



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floor", required=True, help="rows, obstacles and group cells, from flow/spares.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="distance within which a whole group must stand, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (site_width, site_height), rows, obstacles, cells = read_floor(args.floor)
    widths = dict(cells)
    unit = 1000
    rows.sort(key=lambda row: (row[1], row[0]))
    by_height = {}
    for row in rows:
        by_height.setdefault(row[1], []).append(row)
    heights = sorted(by_height)

    # Sites every um along a row and in every other row, and group centres
    # every 2 um in every fourth row where a group fits. A cell's centre is
    # then within 0.6 um of a site, and a tap may push a group's cells 0.5 um
    # further.
    samples = [(x, y) for x, y, _ in row_samples(rows, 1.0 * unit, 2)]
    half_width = sum(widths.values()) / 2
    candidates = row_samples(rows, 2.0 * unit, 4, half_width)
    slack = 0.6 * unit
    limit = args.limit * unit - slack

    plans = [plan(strategy, samples, candidates, cells, obstacles, by_height, heights, half_width, limit, args, site_width, unit)
             for strategy in ("greedy", "sweep")]
    groups, worst = min(plans, key=lambda result: len(result[0]))
    print(f"spare plan: the greedy cover takes {len(plans[0][0])} groups, the sweep {len(plans[1][0])}")

    groups.sort(key=lambda group: (group[0][1], group[1][0][1]))
    with open(args.out, "w") as out:
        out.write(f"# Spare cells of {args.level}, written by flow/spares.tcl from the floorplan\n")
        out.write("group,instance,master,x,y,orient\n")
        for number, (row, places) in enumerate(groups):
            orient = {"R0": "N", "MX": "FS"}.get(row[4], row[4])
            for master, x in places:
                short = master.split("_ASAP7")[0]
                out.write(f"g{number:02d},spare_g{number:02d}_{short},{master},{x},{row[1]},{orient}\n")
    print(f"spare plan: {len(groups)} groups of {len(cells)} cells, "
          f"every row site within {worst / unit:.1f} um of a whole group (limit {args.limit:.0f} um)")


if __name__ == "__main__":
    main()
