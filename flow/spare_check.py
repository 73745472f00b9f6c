#!/usr/bin/env python3
"""Spare cells of a placed or final layout held to the plan of the spare stage."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

PLAN_HEADER = ["group", "instance", "master", "x", "y", "orient"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SWAPPED = {"E", "W", "FE", "FW"}
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
CELL_NAME = re.compile(r"^(([A-Z0-9]+?)x[p\d]\w*?)_ASAP7_75t_(L|R|SL)$")
LVT = "_ASAP7_75t_L"
FIELD_TIE = re.compile(r"^u_regs[./]g_revision\[(\d+)\][./]u_bit[./]g_tie[./]u_tie$")
GROUP = re.compile(r"^g\d+$")
DEF_UNITS = 1000

# Functions every group holds, by the cell name without its suffix
MIX = [
    ("inverter", lambda cell, base: base == "INV"),
    ("buffer", lambda cell, base: base == "BUF"),
    ("NAND2", lambda cell, base: base == "NAND2"),
    ("NOR2", lambda cell, base: base == "NOR2"),
    ("AOI", lambda cell, base: base.startswith("AOI")),
    ("OAI", lambda cell, base: base.startswith("OAI")),
    ("XOR2", lambda cell, base: base == "XOR2"),
    ("AO22 (2:1 mux)", lambda cell, base: base == "AO22"),
    ("scan flop SDFHx1", lambda cell, base: cell == "SDFHx1"),
    ("hold buffer", lambda cell, base: base.startswith("HB")),
    ("TIEHIx1", lambda cell, base: cell == "TIEHIx1"),
    ("TIELOx1", lambda cell, base: cell == "TIELOx1"),
]

faults = []


def fault(text):
    faults.append(text)
    print(f"MISS  {text}")


def stop(text):
    print(f"MISS  {text}")
    print("spare check: FAILED, the check could not run")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def cell_parts(master):
    """INVx2_ASAP7_75t_L gives INVx2 and INV."""
    found = CELL_NAME.match(master)
    if not found:
        return master, master
    return found.group(1), found.group(2)


# Cell views

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}

    def physical(self):
        signal = [pin for pin, (_, use) in self.pins.items() if use not in ("POWER", "GROUND")]
        return self.kind.startswith(PHYSICAL) or not signal

    def block(self):
        return self.kind.startswith("BLOCK")

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            stop(f"cannot read the LEF {path}: {error.strerror}")
        macro = pin = None
        direction = use = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1 and pin is None:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    macro.pins[pin] = (direction, use)
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    macro.kind = " ".join(words[1:])
                elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro.size = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "END" and words[1:2] == [macro.name]:
                    macro = None
    if not macros:
        stop("no macro read from the LEFs")
    return macros


# Leakage at the typical corner, in nW

POWER_UNITS = {"W": 1e9, "mW": 1e6, "uW": 1e3, "nW": 1.0, "pW": 1e-3, "fW": 1e-6}


def read_leakage(paths, wanted):
    leakage = {}
    units = set()
    methods = Counter()
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            stop(f"cannot read the Liberty {path}: {error.strerror}")
        unit = re.search(r"leakage_power_unit\s*:\s*\"?\s*([\d.]+)\s*([munpf]?W)\b", text)
        if not unit:
            stop(f"{path} gives no leakage_power_unit")
        scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
        units.add(f"{unit.group(1)}{unit.group(2)}")
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M))
        for index, start in enumerate(starts):
            if start.group(1) not in wanted:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[start.end():end]
            total = re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", body, re.M)
            if total:
                leakage[start.group(1)] = float(total.group(1)) * scale
                methods["cell_leakage_power"] += 1
                continue

            # Without cell_leakage_power, the group with no state condition,
            # or else the mean over the states
            plain = 0.0
            states = defaultdict(float)
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body):
                value = re.search(r"value\s*:\s*\"?([-\d.eE+]+)", group)
                if not value:
                    continue
                when = re.search(r"when\s*:\s*\"([^\"]*)\"", group)
                if when:
                    states[when.group(1)] += float(value.group(1))
                else:
                    plain += float(value.group(1))
            if plain:
                leakage[start.group(1)] = plain * scale
                methods["leakage_power without a state condition"] += 1
            elif states:
                leakage[start.group(1)] = sum(states.values()) / len(states) * scale
                methods["mean of the state-dependent leakage_power"] += 1
    return leakage, units, methods


# Plan

def read_plan(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        stop(f"cannot read the plan {path}: {error.strerror}")
    spares = []
    header = None
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split(",")]
            if header is None:
                if fields != PLAN_HEADER:
                    stop(f"{path}:{number}: header is '{text}', not '{','.join(PLAN_HEADER)}'")
                header = fields
                continue
            if len(fields) != len(PLAN_HEADER):
                stop(f"{path}:{number}: cannot read '{text}'")
            group, instance, master, x, y, orient = fields
            if not re.match(r"^-?\d+$", x) or not re.match(r"^-?\d+$", y) or orient not in ORIENTS:
                stop(f"{path}:{number}: cannot read '{text}'")
            spares.append({"group": group, "instance": unescape(instance), "master": master,
                           "x": int(x), "y": int(y), "orient": orient, "line": number})
    if header is None or not spares:
        stop(f"the plan {path} holds no spare cell")
    names = Counter(spare["instance"] for spare in spares)
    twice = sorted(name for name, count in names.items() if count > 1)
    if twice:
        stop(f"the plan {path} names {len(twice)} instances more than once, such as {twice[0]}")
    return spares


# Layout

class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.pin_net = {}
        self.net_pins = {}


PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read the DEF {path}: {error.strerror}")
    section = None
    declared = {}
    counted = Counter()
    statement = ""
    net = None
    collecting = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and words[1:2] in (["COMPONENTS"], ["NETS"]):
                    stop(f"{path}:{number}: END {words[1]} outside its section")
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    layout.die = points
                continue

            if text == f"END {section}":
                if statement:
                    stop(f"{path}:{number}: statement left open before END {section}")
                if counted[section] != declared[section]:
                    stop(f"{path}: {section} declares {declared[section]} statements, {counted[section]} were read")
                section = None
                net = None
                continue

            if section == "COMPONENTS":
                statement += " " + text
                if not text.endswith(";"):
                    continue
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    stop(f"{path}:{number}: cannot read the component '{statement.strip()[:80]}'")
                placement = PLACEMENT.search(statement)
                if placement is None or (placement.group(1) != "UNPLACED" and placement.group(2) is None):
                    stop(f"{path}:{number}: no placement read for {words[1]}")
                status, x, y, orient = placement.groups()
                layout.components[unescape(words[1])] = (
                    words[2], status, int(x) if x else None, int(y) if y else None, orient)
                counted[section] += 1
                statement = ""
                continue

            # Nets: connections stand before the first attribute, routes after it
            if text.startswith("- "):
                if net is not None:
                    stop(f"{path}:{number}: net {net} has no closing ';'")
                words = text.split(None, 2)
                if len(words) < 2:
                    stop(f"{path}:{number}: cannot read the net '{text[:80]}'")
                net = unescape(words[1])
                layout.net_pins[net] = []
                counted[section] += 1
                collecting = True
                text = words[2] if len(words) > 2 else ""
            elif net is None:
                if text:
                    stop(f"{path}:{number}: cannot read '{text[:80]}' in NETS")
                continue
            if collecting:
                part = text
                if "+" in text:
                    part = text[:text.index("+")]
                    collecting = False
                for instance, pin in CONNECTION.findall(part):
                    instance = unescape(instance)
                    pin = unescape(pin)
                    layout.net_pins[net].append((instance, pin))
                    if instance != "PIN":
                        layout.pin_net[(instance, pin)] = net
            if text.endswith(";"):
                net = None
                collecting = False
    if section is not None:
        stop(f"{path}: {section} has no END")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            stop(f"{path}: no {name} section")
    if layout.units is None:
        stop(f"{path}: no UNITS DISTANCE MICRONS")
    if layout.units != DEF_UNITS:
        stop(f"{path}: {layout.units} database units per um, the plan's are {DEF_UNITS}")
    if not layout.die or len(layout.die) < 2:
        stop(f"{path}: no DIEAREA")
    return layout


def die_area(points):
    """Area of the die in um2, a rectangle from two corners or a polygon."""
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return abs(x2 - x1) * abs(y2 - y1) / DEF_UNITS ** 2
    twice = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2 / DEF_UNITS ** 2


# Checks

def check_places(spares, layout):
    before = len(faults)
    for spare in spares:
        found = layout.components.get(spare["instance"])
        name = spare["instance"]
        if found is None:
            fault(f"{name} of group {spare['group']} is not in the layout")
            continue
        master, status, x, y, orient = found
        if master != spare["master"]:
            fault(f"{name} is {master} in the layout, {spare['master']} in the plan")
        if (x, y) != (spare["x"], spare["y"]):
            where = "unplaced" if x is None else f"at ({x}, {y})"
            fault(f"{name} stands {where} in the layout, at ({spare['x']}, {spare['y']}) in the plan")
        if orient != spare["orient"]:
            fault(f"{name} is {orient} in the layout, {spare['orient']} in the plan")
        if status != "FIXED":
            fault(f"{name} is {status}, not FIXED")
    if len(faults) == before:
        print(f"ok    all {len(spares)} spare cells of the plan stand in the layout as planned, FIXED")


def check_mix(groups, banned):
    before = len(faults)
    for group, members in sorted(groups.items()):
        if group == "revision":
            continue
        if not GROUP.match(group):
            fault(f"group {group} of the plan is neither a g group nor the revision group")
            continue
        parts = [cell_parts(spare["master"]) for spare in members]
        missing = [label for label, test in MIX if not any(test(cell, base) for cell, base in parts)]
        if missing:
            fault(f"group {group} has no {', '.join(missing)}")
    for group, members in sorted(groups.items()):
        for spare in members:
            if spare["master"] in banned:
                fault(f"{spare['instance']} of group {group} is {spare['master']}, a banned cell")
            if not spare["master"].endswith(LVT):
                fault(f"{spare['instance']} of group {group} is {spare['master']}, not LVT")
    if len(faults) == before:
        count = sum(1 for group in groups if GROUP.match(group))
        print(f"ok    each of the {count} groups holds every function of the mix, no banned cell, all LVT")


def centre(entry, macro):
    x, y, orient = entry
    width, height = macro.size
    if orient in SWAPPED:
        width, height = height, width
    return (x / DEF_UNITS + width / 2, y / DEF_UNITS + height / 2)


def check_cover(function, group_centres, limit):
    """Every cell of the function within limit of some whole group, by the
    largest distance from the cell's centre to a centre of the group."""
    groups = [points for points in group_centres.values() if points]
    if not function:
        fault("the layout holds no standard cell of the function")
        return None
    if not groups:
        fault("no g group stands in the layout, so no cell of the function is covered")
        return None

    def reach(x, y, points):
        return max(math.hypot(x - px, y - py) for px, py in points)

    # Groups that may be nearest for any point of a tile, bounded by the
    # tile's centre and half diagonal, then the exact distance for each cell
    tile = 10.0
    tiles = defaultdict(list)
    for name, (x, y) in function.items():
        tiles[(int(x // tile), int(y // tile))].append(name)
    half = tile * math.sqrt(2) / 2
    worst = (-1.0, None)
    beyond = 0
    for (tx, ty), names in tiles.items():
        cx, cy = (tx + 0.5) * tile, (ty + 0.5) * tile
        reaches = [reach(cx, cy, points) for points in groups]
        bound = min(reaches) + half
        near = [points for points, value in zip(groups, reaches) if value - half <= bound]
        for name in names:
            x, y = function[name]
            distance = min(reach(x, y, points) for points in near)
            if distance > limit:
                beyond += 1
            if distance > worst[0]:
                worst = (distance, name)
    distance, name = worst
    x, y = function[name]
    text = f"{name} at ({x:.2f}, {y:.2f}) um, {distance:.2f} um from its nearest whole group"
    if beyond:
        fault(f"{beyond} of {len(function)} cells of the function have no whole group within {limit:g} um, "
              f"the worst {text}")
    else:
        print(f"ok    every one of {len(function)} cells of the function has a whole group within "
              f"{limit:g} um, the worst {text}")
    return distance


def net_of(layout, instance, pin):
    """The pin's net, or None when the pin is on no net or alone on its net."""
    net = layout.pin_net.get((instance, pin))
    if net is None:
        return None
    others = [connection for connection in layout.net_pins[net] if connection != (instance, pin)]
    return net if others else None


def connection_rule(spare, group, macro, layout, ties, members):
    """Differences of one spare's pins from the base's rule."""
    name = spare["instance"]
    cell, _ = cell_parts(spare["master"])
    low, high = ties.get(group, (set(), set()))
    differences = []
    if group == "revision":
        for pin in macro.outputs():
            net = net_of(layout, name, pin)
            if net:
                differences.append(f"{pin} on {net}, not unconnected")
        return differences
    if cell.startswith(("TIEHI", "TIELO")):
        for pin in macro.outputs():
            net = layout.pin_net.get((name, pin))
            others = [connection for connection in layout.net_pins.get(net, [])
                      if connection[0] not in members and connection != (name, pin)]
            if others:
                differences.append(f"{pin} on {net}, which reaches {others[0][0]} outside the group")
        return differences
    if cell.startswith("SDFH"):
        wanted = {"D": "low", "CLK": "any", "SE": "any", "SI": "any", "QN": "any"}
        for pin in macro.inputs() + macro.outputs():
            net = net_of(layout, name, pin)
            rule = wanted.get(pin, "any")
            if net is None:
                differences.append(f"{pin} unconnected")
            elif rule == "low" and net not in low:
                differences.append(f"{pin} on {net}, not the group's TIELO net")
        return differences
    for pin in macro.inputs():
        net = net_of(layout, name, pin)
        if net is None:
            differences.append(f"{pin} unconnected")
        elif net not in low | high:
            differences.append(f"{pin} on {net}, not a tie net of the group")
    for pin in macro.outputs():
        net = net_of(layout, name, pin)
        if net:
            differences.append(f"{pin} on {net}, not unconnected")
    return differences


def check_connections(spares, layout, macros, base):
    ties = {}
    for spare in spares:
        found = layout.components.get(spare["instance"])
        cell, _ = cell_parts(spare["master"])
        if not found or not cell.startswith(("TIEHI", "TIELO")) or spare["group"] == "revision":
            continue
        low, high = ties.setdefault(spare["group"], (set(), set()))
        for pin in macros[found[0]].outputs():
            net = layout.pin_net.get((spare["instance"], pin))
            if net:
                (high if cell.startswith("TIEHI") else low).add(net)

    members = defaultdict(set)
    for spare in spares:
        members[spare["group"]].add(spare["instance"])
    before = len(faults)
    used = 0
    for spare in spares:
        found = layout.components.get(spare["instance"])
        if not found or found[0] not in macros:
            continue
        differences = connection_rule(spare, spare["group"], macros[found[0]], layout, ties,
                                      members[spare["group"]])
        if not differences:
            continue
        if base:
            fault(f"{spare['instance']} of group {spare['group']}: {'; '.join(differences)}")
        else:
            used += 1
            nets = ", ".join(f"{pin} {layout.pin_net.get((spare['instance'], pin), '-')}"
                             for pin in sorted(macros[found[0]].pins)
                             if macros[found[0]].pins[pin][1] not in ("POWER", "GROUND"))
            print(f"used  {spare['instance']} ({found[0]}): {nets}")
    if base and len(faults) == before:
        print(f"ok    every spare cell is connected as the base's rule has it")
    elif not base:
        print(f"note  {used} spare cells connected otherwise than in the base, listed as used")


def check_revision(groups, layout, macros, beside):
    fields = {}
    for name, (master, _, x, y, orient) in layout.components.items():
        found = FIELD_TIE.match(name)
        if found:
            fields[name] = (master, x, y, orient)
    spares = groups.get("revision", [])
    if not fields and not spares:
        return
    if not fields:
        fault(f"the plan has {len(spares)} revision ties, the layout no revision-field tie")
        return
    if not spares:
        fault(f"the layout has {len(fields)} revision-field ties, the plan no revision group")
        return
    placed = []
    for spare in spares:
        found = layout.components.get(spare["instance"])
        if found and found[0] in macros and macros[found[0]].size and found[2] is not None:
            placed.append((spare["instance"], found[0], centre(found[2:], macros[found[0]])))
    taken = set()
    farthest = 0.0
    for name, (master, x, y, orient) in sorted(fields.items()):
        if master not in macros or macros[master].size is None or x is None:
            fault(f"revision-field tie {name} has no place or size")
            continue
        fx, fy = centre((x, y, orient), macros[master])
        other = "TIELO" if cell_parts(master)[0].startswith("TIEHI") else "TIEHI"
        near = sorted((math.hypot(fx - sx, fy - sy), spare, spare_master)
                      for spare, spare_master, (sx, sy) in placed
                      if cell_parts(spare_master)[0].startswith(other) and spare not in taken)
        if not near or near[0][0] > beside:
            what = f"the nearest at {near[0][0]:.2f} um" if near else "none left"
            fault(f"revision-field tie {name} ({master}) has no {other} spare within {beside:g} um, {what}")
            continue
        taken.add(near[0][1])
        farthest = max(farthest, near[0][0])
    if len(spares) != len(fields):
        fault(f"the revision group has {len(spares)} ties for {len(fields)} revision-field ties")
    if len(taken) == len(fields):
        print(f"ok    each of the {len(fields)} revision-field ties has a spare tie of the other polarity "
              f"beside it, {farthest:.2f} um at most")


# Report

def report(level, path, spares, layout, macros, leakage, units, methods, core):
    masters = Counter(layout.components[spare["instance"]][0] for spare in spares
                      if spare["instance"] in layout.components)
    print(f"spare cells of {level} in {path}")
    print(f"  {'master':<28} {'count':>6} {'area um2':>10} {'leakage nW':>11}")
    area = power = 0.0
    for master, count in sorted(masters.items()):
        cell_area = macros[master].size[0] * macros[master].size[1] if master in macros and macros[master].size else 0.0
        cell_power = leakage.get(master, 0.0)
        area += count * cell_area
        power += count * cell_power
        print(f"  {master:<28} {count:>6} {count * cell_area:>10.2f} {count * cell_power:>11.3f}")
    print(f"  {'total':<28} {sum(masters.values()):>6} {area:>10.2f} {power:>11.3f}")
    taken = ", ".join(f"{method} for {count}" for method, count in sorted(methods.items()))
    print(f"  leakage at TT, LVT TT Liberty in {', '.join(sorted(units))}, shown in nW ({taken} of the masters)")

    # Utilization as the floorplan check reckons it: standard cells and
    # arrays (or slices) over the core, which both floorplans make the die
    function = 0.0
    for name, (master, *_rest) in layout.components.items():
        macro = macros.get(master)
        if macro and macro.size and not macro.physical():
            function += macro.size[0] * macro.size[1]
    without = function - area
    print(f"  utilization, standard cells and arrays or blocks over the core of {core:.1f} um2 (taps, fill and "
          f"decap left out): {100 * without / core:.2f}% without spares, {100 * function / core:.2f}% with them")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--plan", required=True, help="spare plan of the level (CSV)")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", action="extend", required=True,
                        help="technology, cell, array and block LEFs")
    parser.add_argument("--liberty", nargs="+", action="extend", required=True,
                        help="LVT Liberty at the typical corner")
    parser.add_argument("--banned", required=True, help="banned cells of the kit update, one a line")
    parser.add_argument("--base", action="store_true", help="hold every spare's pins to the base's rule")
    parser.add_argument("--cover-um", type=float, default=30.0)
    parser.add_argument("--beside-um", type=float, default=2.0,
                        help="distance from a revision-field tie to its spare")
    args = parser.parse_args()

    try:
        with open(args.banned) as handle:
            banned = {line.split()[0] for line in handle if line.strip()}
    except OSError as error:
        stop(f"cannot read the banned list {args.banned}: {error.strerror}")
    if not banned:
        stop(f"the banned list {args.banned} is empty")
    spares = read_plan(args.plan)
    macros = read_lefs(args.lef)
    layout = read_def(args.layout)

    groups = defaultdict(list)
    for spare in spares:
        groups[spare["group"]].append(spare)
    planned = {spare["instance"] for spare in spares}

    check_places(spares, layout)
    check_mix(groups, banned)

    # Sizes of every cell in the layout and the plan
    unsized = Counter(master for master, *_rest in layout.components.values()
                      if master not in macros or macros[master].size is None)
    unsized.update(spare["master"] for spare in spares
                   if spare["master"] not in macros or macros[spare["master"]].size is None)
    if unsized:
        stop(f"{len(unsized)} masters of the layout or the plan have no LEF size, such as {sorted(unsized)[0]}")

    wanted = {layout.components[spare["instance"]][0] for spare in spares if spare["instance"] in layout.components}
    leakage, units, methods = read_leakage(args.liberty, wanted)
    for master in sorted(wanted - set(leakage)):
        fault(f"{master} has no leakage in the TT libraries")

    function = {}
    unplaced = []
    for name, (master, status, x, y, orient) in layout.components.items():
        macro = macros[master]
        if name in planned or macro.physical() or macro.block():
            continue
        if x is None:
            unplaced.append(name)
            continue
        function[name] = centre((x, y, orient), macro)
    if unplaced:
        fault(f"{len(unplaced)} cells of the function are unplaced, such as {sorted(unplaced)[0]}")

    # A group with a cell missing or unplaced covers nothing
    group_centres = {}
    for group, members in groups.items():
        found = [layout.components.get(spare["instance"]) for spare in members]
        if GROUP.match(group) and all(entry and entry[2] is not None for entry in found):
            group_centres[group] = [centre(entry[2:], macros[entry[0]]) for entry in found]
    check_cover(function, group_centres, args.cover_um)

    check_connections(spares, layout, macros, args.base)
    check_revision(groups, layout, macros, args.beside_um)

    report(args.level, args.layout, spares, layout, macros, leakage, units, methods, die_area(layout.die))
    if faults:
        print(f"spare check: {len(faults)} faults in {args.layout}")
        sys.exit(1)
    print(f"spare check: {len(spares)} spare cells in {len(groups)} groups as planned in {args.layout}")


if __name__ == "__main__":
    main()
