#!/usr/bin/env python3
"""Hold buffers of final netlists, by the loads at the end of each buffer chain and by the repair step."""

import argparse
import csv
import re
import sys
from collections import Counter

CLASSES = ["si", "d", "logic", "port", "slice", "sram", "clock", "mixed", "unloaded"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//.*|[(){}\[\]:;,.=]|\S")
SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")
NUMBER = re.compile(r"^\d+$")
CONSTANT = re.compile(r"^\d+'")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
STEP = re.compile(r"^[^\d_]*")
DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


def fail(message):
    sys.exit("hold buffers: " + message)


# Cell views

class Macro:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.pins = {}
        self.widths = Counter()

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "OUTPUT"]

    def signal_inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use == "SIGNAL"]

    def clock_pins(self):
        return [pin for pin, (_, use) in self.pins.items() if use == "CLOCK"]


def read_lef(path, kind, macros):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = pin = None
    direction = use = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = Macro(words[1], kind)
                if words[1] in macros and macros[words[1]].kind != kind:
                    fail(f"{path}:{number}: {words[1]} is also a {macros[words[1]].kind} cell")
                macros[words[1]] = macro
            elif words[0] == "PIN" and macro and len(words) > 1:
                pin = words[1]
                direction = use = None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and pin and words[1:2] == [pin]:
                if direction is None:
                    fail(f"{path}:{number}: pin {pin} of {macro.name} has no direction")
                base = BIT.sub(r"\1", pin)
                if base in macro.pins and macro.pins[base] != (direction, use or "SIGNAL"):
                    fail(f"{path}:{number}: bits of {macro.name} {base} differ in direction or use")
                macro.pins[base] = (direction, use or "SIGNAL")
                macro.widths[base] += 1
                pin = None
            elif words[0] == "END" and macro and words[1:2] == [macro.name]:
                macro = None
    return macros


# Netlist

def net_name(token):
    """Escaped names that are also simple names are the same net."""
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE.match(name) else "\\" + name + " "
    return token


def statements(path):
    """Tokens of each statement, with the line on which it starts."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = []
    start = 0
    with handle:
        for number, line in enumerate(handle, 1):
            for token in TOKEN.findall(line):
                if token.startswith("//"):
                    continue
                if not tokens:
                    start = number
                tokens.append(token)
                if token == ";" or (token == "endmodule" and len(tokens) == 1):
                    yield start, tokens
                    tokens = []
    if tokens:
        raise NetlistError(f"{path}:{start}: statement without its end")


class Netlist:
    def __init__(self, path, macros):
        self.path = path
        self.module = None
        self.ranges = {}
        self.output_ports = set()
        self.masters = {}
        self.loads = {}
        self.driver = {}
        self.connections = {}
        ended = False
        try:
            for line, tokens in statements(path):
                if ended:
                    raise NetlistError(f"{path}:{line}: statement after endmodule (one module is expected)")
                where = f"{path}:{line}"
                keyword = tokens[0]
                if keyword == "module":
                    if self.module is not None:
                        raise NetlistError(f"{where}: a second module")
                    self.module = self.header(tokens, where)
                elif self.module is None:
                    raise NetlistError(f"{where}: statement before the module")
                elif keyword == "endmodule":
                    ended = True
                elif keyword in DECLARATIONS:
                    self.declaration(tokens, where)
                else:
                    self.instance(tokens, where, macros)
        except NetlistError as error:
            fail(str(error))
        if not ended:
            fail(f"{path}: no endmodule")

    def header(self, tokens, where):
        if len(tokens) < 3 or not SIMPLE.match(tokens[1]) or tokens[-1] != ";":
            raise NetlistError(f"{where}: unparsed module header")
        return tokens[1]

    def declaration(self, tokens, where):
        position = 1
        bits = None
        if tokens[position] == "[":
            if len(tokens) < 7 or not (NUMBER.match(tokens[2]) and tokens[3] == ":" and NUMBER.match(tokens[4])
                                       and tokens[5] == "]"):
                raise NetlistError(f"{where}: unparsed range in {' '.join(tokens)}")
            bits = (int(tokens[2]), int(tokens[4]))
            position = 6
        names = tokens[position:-1]
        if not names or any(token == "," for token in names[::2]) or any(token != "," for token in names[1::2]):
            raise NetlistError(f"{where}: unparsed declaration {' '.join(tokens)}")
        for token in names[::2]:
            if not (SIMPLE.match(token) or token.startswith("\\")):
                raise NetlistError(f"{where}: unparsed name {token}")
            name = net_name(token)
            if bits is not None:
                self.ranges[name] = bits
            if tokens[0] == "output":
                self.output_ports.update(self.bits_of(name))
            if tokens[0] == "input":
                for bit in self.bits_of(name):
                    self.driver[bit] = None

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        first, last = self.ranges[name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self, tokens, where):
        """Nets of a connection, most significant first; constants are None."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError(f"{where}: unparsed concatenation")
            nets = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    nets.extend(self.expression(part, where) if part else self.unparsed(where))
                    part = []
                else:
                    part.append(token)
            return nets
        if len(tokens) == 1 and CONSTANT.match(tokens[0]):
            size = int(tokens[0].split("'")[0])
            return [None] * size
        if not (SIMPLE.match(tokens[0]) or tokens[0].startswith("\\")):
            return self.unparsed(where)
        name = net_name(tokens[0])
        if len(tokens) == 1:
            return self.bits_of(name)
        if len(tokens) == 4 and tokens[1] == "[" and NUMBER.match(tokens[2]) and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if (len(tokens) == 6 and tokens[1] == "[" and NUMBER.match(tokens[2]) and tokens[3] == ":"
                and NUMBER.match(tokens[4]) and tokens[5] == "]"):
            first, last = int(tokens[2]), int(tokens[4])
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return self.unparsed(where)

    def unparsed(self, where):
        raise NetlistError(f"{where}: unparsed connection")

    def instance(self, tokens, where, macros):
        master = tokens[0]
        if len(tokens) < 5 or not SIMPLE.match(master) or tokens[2] != "(" or tokens[-2:] != [")", ";"]:
            raise NetlistError(f"{where}: unparsed statement {' '.join(tokens[:6])}")
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        if not (SIMPLE.match(tokens[1]) or tokens[1].startswith("\\")):
            raise NetlistError(f"{where}: unparsed instance name {tokens[1]}")
        macro = macros.get(master)
        if macro is None:
            raise NetlistError(f"{where}: {name} is a {master}, which no LEF given defines")
        if name in self.masters:
            raise NetlistError(f"{where}: instance {name} appears twice")
        self.masters[name] = master
        pins = {}
        body = tokens[3:-2]
        position = 0
        while position < len(body):
            if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                raise NetlistError(f"{where}: unparsed connection of {name}")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while end < len(body):
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            if end == len(body) or (end + 1 < len(body) and body[end + 1] != ","):
                raise NetlistError(f"{where}: unparsed connection of {name}")
            if pin not in macro.pins:
                raise NetlistError(f"{where}: {master} has no pin {pin} in its LEF")
            if pin in pins:
                raise NetlistError(f"{where}: {name} connects {pin} twice")
            nets = self.expression(body[position + 3:end], where)
            if nets and len(nets) != macro.widths[pin]:
                raise NetlistError(f"{where}: {name} {pin} has {len(nets)} bits, its LEF {macro.widths[pin]}")
            direction, _ = macro.pins[pin]
            for net in nets:
                if net is None:
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{where}: net {net.strip()} has a second driver {name} {pin}")
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))
            pins[pin] = nets
            position = end + 2
        self.connections[name] = pins


# Classes

class Classifier:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.ends = {}
        self.clock_nets = self.clock_tree()

    def one_input_cell(self, name):
        """Input and output net of a buffer or inverter, or None."""
        macro = self.macros[self.netlist.masters[name]]
        if macro.kind != "standard":
            return None
        inputs = macro.signal_inputs()
        outputs = macro.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or macro.clock_pins():
            return None
        pins = self.netlist.connections[name]
        if not pins.get(inputs[0]) or not pins.get(outputs[0]):
            return None
        return pins[inputs[0]][0], pins[outputs[0]][0]

    def clock_tree(self):
        """Nets driven from a clock port through buffers, inverters and clock gates."""
        reaching = set()
        for net, loads in self.netlist.loads.items():
            if any(self.macros[self.netlist.masters[name]].pins[pin][1] == "CLOCK" for name, pin in loads):
                reaching.add(net)
        queue = list(reaching)
        while queue:
            driver = self.netlist.driver.get(queue.pop())
            cell = driver and self.one_input_cell(driver[0])
            if cell and cell[0] not in reaching:
                reaching.add(cell[0])
                queue.append(cell[0])

        # The arrays' and the slice's clock pins are plain signal pins in
        # their LEFs, so their clock nets are found from the clock ports.
        nets = {net for net in reaching if net in self.netlist.driver and self.netlist.driver[net] is None}
        queue = list(nets)
        while queue:
            for name, pin in self.netlist.loads.get(queue.pop(), []):
                macro = self.macros[self.netlist.masters[name]]
                cell = self.one_input_cell(name)
                if cell:
                    outputs = [cell[1]]
                elif macro.kind == "standard" and macro.pins[pin][1] == "CLOCK" and "D" not in macro.pins:
                    pins = self.netlist.connections[name]
                    outputs = [net for output in macro.outputs() for net in pins.get(output, [])]
                else:
                    continue
                for net in outputs:
                    if net is not None and net not in nets:
                        nets.add(net)
                        queue.append(net)
        return nets

    def load_class(self, net, name, pin):
        # The clock tree comes first, so that a buffer of the tree that ends
        # at an array or slice clock pin counts as clock.
        macro = self.macros[self.netlist.masters[name]]
        if net in self.clock_nets or macro.pins[pin][1] == "CLOCK":
            return "clock"
        if macro.kind == "block":
            return "slice"
        if macro.kind == "array":
            return "sram"
        flop = bool(macro.clock_pins()) and "D" in macro.pins
        if flop and pin == "SI":
            return "si"
        if flop and pin == "D":
            return "d"
        return "logic"

    def fanout(self, name):
        """Hold buffers that a hold buffer drives, and the classes of its other loads."""
        output = self.macros[self.netlist.masters[name]].outputs()
        if len(output) != 1:
            fail(f"{self.netlist.path}: {self.netlist.masters[name]} has {len(output)} outputs")
        buffers = []
        classes = set()
        for net in self.netlist.connections[name].get(output[0], []):
            if net is None:
                continue
            if net in self.netlist.output_ports:
                classes.add("port")
            for load, pin in self.netlist.loads.get(net, []):
                if self.netlist.masters[load].startswith("HB"):
                    buffers.append(load)
                else:
                    classes.add(self.load_class(net, load, pin))
        return buffers, classes

    def end_classes(self, start):
        """Classes of the last loads behind a hold buffer, through any further ones."""
        # Every net of the chain counts, not only those of its last cells, so
        # that a cell whose own net also feeds logic is mixed. The search is
        # depth first without recursion, because a chain can be thousands of
        # cells long.
        stack = [start]
        open_cells = {}
        while stack:
            name = stack[-1]
            if name in self.ends:
                stack.pop()
                continue
            if name not in open_cells:
                open_cells[name] = self.fanout(name)
                for load in open_cells[name][0]:
                    if load in open_cells and load not in self.ends:
                        fail(f"{self.netlist.path}: loop of hold buffers through {load}")
                    if load not in self.ends:
                        stack.append(load)
                continue
            buffers, classes = open_cells.pop(name)
            for load in buffers:
                classes |= self.ends[load]
            self.ends[name] = frozenset(classes)
            stack.pop()
        return self.ends[start]

    def classify(self, name):
        classes = self.end_classes(name)
        if not classes:
            return "unloaded"
        return next(iter(classes)) if len(classes) == 1 else "mixed"


def step_of(name):
    return STEP.match(name).group(0) or "(none)"


class Level:
    def __init__(self, label, path, macros):
        self.label = label
        self.path = path
        self.netlist = Netlist(path, macros)
        classifier = Classifier(self.netlist, macros)
        self.by_class = Counter()
        self.by_step = Counter()
        self.named_hold = Counter()
        self.standard_cells = 0
        self.instances_of = Counter()
        for name, master in self.netlist.masters.items():
            self.instances_of[master] += 1
            macro = macros[master]
            if macro.kind == "standard" and not master.startswith(("TAPCELL", "FILLER")):
                self.standard_cells += 1
            hold_buffer = master.startswith("HB")
            if name.startswith("hold"):
                self.named_hold["hold buffers" if hold_buffer else "other cells"] += 1
            if hold_buffer:
                kind = classifier.classify(name)
                self.by_class[kind, master.split("_")[0]] += 1
                self.by_step[step_of(name), kind] += 1
        self.hold_buffers = sum(self.by_class.values())


# Report

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(cell).rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  " + "  ".join(cells))
    return lines


def report(level):
    masters = sorted({master for _, master in level.by_class})
    classes = [kind for kind in CLASSES if any(level.by_class[kind, master] for master in masters)]
    rows = []
    for kind in classes:
        counts = [level.by_class[kind, master] for master in masters]
        rows.append([kind] + counts + [sum(counts)])
    rows.append(["total"] + [sum(level.by_class[kind, master] for kind in classes) for master in masters]
                + [level.hold_buffers])
    lines = [f"{level.label} ({level.path}): {level.hold_buffers} hold buffers, "
             f"{level.standard_cells} placed standard cells without taps and fillers", "", "By class"]
    lines += table(["class"] + masters + ["total"], rows)

    steps = sorted({step for step, _ in level.by_step}, key=lambda step: -sum(
        level.by_step[step, kind] for kind in classes))
    rows = []
    for step in steps:
        counts = [level.by_step[step, kind] for kind in classes]
        rows.append([step] + counts + [sum(counts)])
    rows.append(["total"] + [sum(level.by_step[step, kind] for step in steps) for kind in classes]
                + [level.hold_buffers])
    lines += ["", "By step"] + table(["step"] + classes + ["total"], rows)
    lines += ["", f"Instances named hold*: {sum(level.named_hold.values())}, of which "
              f"{level.named_hold['hold buffers']} hold buffers and {level.named_hold['other cells']} other cells"]
    return lines


def write_csv(path, level):
    try:
        handle = open(path, "w", newline="")
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")
    with handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "table", "row", "column", "count"])
        for (kind, master), count in sorted(level.by_class.items()):
            writer.writerow([level.label, "class", kind, master, count])
        for (step, kind), count in sorted(level.by_step.items()):
            writer.writerow([level.label, "step", step, kind, count])
        writer.writerow([level.label, "total", "hold_buffers", "", level.hold_buffers])
        writer.writerow([level.label, "total", "named_hold", "", sum(level.named_hold.values())])
        writer.writerow([level.label, "total", "placed_standard_cells", "", level.standard_cells])


def block(levels):
    """Top and slice of the block, and the top's count of slices."""
    if len(levels) != 2:
        fail("--block needs the netlists of both levels")
    for top, part in (levels, levels[::-1]):
        count = top.instances_of[part.netlist.module]
        if count:
            return top, part, count
    fail(f"neither {levels[0].path} nor {levels[1].path} instantiates the other's module")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="[LABEL=]NETLIST")
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF of the kit")
    parser.add_argument("--array-lef", action="append", default=[], help="LEF of an SRAM array")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block")
    parser.add_argument("--csv", action="append", default=[], help="CSV of each netlist, in their order")
    parser.add_argument("--block", action="store_true", help="figures of the top with its slices")
    parser.add_argument("--max-hold-buffers", type=int, help="hold buffers allowed in the block")
    parser.add_argument("--max-cells", type=int, help="placed standard cells allowed in the block")
    args = parser.parse_args()
    if args.csv and len(args.csv) != len(args.netlists):
        fail(f"{len(args.csv)} CSV files for {len(args.netlists)} netlists")
    if (args.max_hold_buffers is not None or args.max_cells is not None) and not args.block:
        fail("the bounds hold for the block, so they need --block")

    macros = {}
    for kind, paths in (("standard", args.lef), ("array", args.array_lef), ("block", args.block_lef)):
        for path in paths:
            read_lef(path, kind, macros)

    levels = []
    for argument in args.netlists:
        label, _, path = argument.rpartition("=")
        level = Level(label, path, macros)
        level.label = label or level.netlist.module
        levels.append(level)
        print("\n".join(report(level)))
        print()
    for path, level in zip(args.csv, levels):
        write_csv(path, level)

    if len(levels) > 1:
        print(f"Netlists together, each once: {sum(level.hold_buffers for level in levels)} hold buffers, "
              f"{sum(level.standard_cells for level in levels)} placed standard cells")
    if not args.block:
        return
    top, part, count = block(levels)
    hold_buffers = top.hold_buffers + count * part.hold_buffers
    cells = top.standard_cells + count * part.standard_cells
    print(f"Block ({top.label} with {count} x {part.label}): {hold_buffers} hold buffers, "
          f"{sum(top.named_hold.values()) + count * sum(part.named_hold.values())} instances named hold*, "
          f"{cells} placed standard cells")
    misses = 0
    for figure, value, bound in (("hold buffers", hold_buffers, args.max_hold_buffers),
                                 ("placed standard cells", cells, args.max_cells)):
        if bound is None:
            continue
        if value > bound:
            print(f"MISS block {figure}: {value} > {bound}")
            misses += 1
        else:
            print(f"block {figure}: {value} <= {bound}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
