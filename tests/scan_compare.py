#!/usr/bin/env python3
"""Scan chains of the hand-off's trace against those of the scan shift simulation."""

import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim_prepare  # noqa: E402

SLICE = "sf_slice"
TOP = "snoop_filter"
SUMMARY_HEADER = ["scan_in", "scan_out", "flops", "blocks", "flops_in_blocks", "output_inverted"]
ORDER_HEADER = ["scan_in", "position", "element", "inverted_at_input"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
SEGMENT = re.compile(r"^(.+)/scan_in\[(\d+)\] to scan_out\[(\d+)\]$")


def fail(message):
    sys.exit("scan compare: " + message)


def plain(name):
    return name.replace("\\", "").strip()


def rows(path, header):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, newline="") as handle:
        table = list(csv.reader(handle))
    if not table or table[0] != header:
        fail(f"{path}: header is not {','.join(header)}")
    for number, row in enumerate(table[1:], 2):
        if len(row) != len(header):
            fail(f"{path}:{number}: unparsed line {','.join(row)}")
    return table[1:]


def output_pins(lefs):
    """Output pins of every cell in the kit's LEF files."""
    outputs = {}
    for path in lefs:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and macro:
                    outputs[macro].add(pin)
    return outputs


class Netlist:
    """Instances of one module and the driver of each net."""

    def __init__(self, path, module, outputs):
        text = netsim_prepare.read(path)
        self.ports = {name for direction, _, name in netsim_prepare.module_ports(text, module)
                      if direction == "input"}
        body = re.search(r"^module\s+%s\b.*?^endmodule" % module, text, re.S | re.M).group(0)
        self.outputs = outputs
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin in outputs.get(cell, ()):
                if pins.get(pin):
                    self.driver[pins[pin]] = name
        self.clock_of_net = {}

    def clock(self, net):
        """Input port that a clock net comes from, through buffers and clock gates."""
        start = net
        seen = set()
        while net not in self.ports:
            if net in self.clock_of_net:
                return self.clock_of_net[net]
            driver = self.driver.get(net)
            if driver is None or net in seen:
                net = "none"
                break
            seen.add(net)
            pins = self.pins[driver]
            inputs = [pin for pin in pins if pin not in self.outputs.get(self.cells[driver], ())]
            source = "CLK" if "CLK" in pins else inputs[0] if len(inputs) == 1 else None
            if source is None:
                net = "none"
                break
            net = pins[source]
        self.clock_of_net[start] = net
        return net


def traced(folder, level, netlist, block_chains):
    """Chains of a level's trace by scan input port, as dictionaries of their fields."""
    summary = rows(os.path.join(folder, f"{level}_scan_chains.csv"), SUMMARY_HEADER)
    order = rows(os.path.join(folder, f"{level}_scan_order.csv"), ORDER_HEADER)
    chains = {}
    for scan_in, scan_out, flops, *_ in summary:
        if not flops.isdigit() or scan_in in chains:
            fail(f"{level} trace: unparsed or repeated line for {scan_in}")
        chains[scan_in] = {"scan_out": scan_out, "flops": int(flops), "clocks": set(), "through": []}

    strays = set()
    for scan_in, _, element, _ in order:
        chain = chains.get(scan_in)
        if chain is None:
            if scan_in not in strays:
                print(f"MISS {level} {scan_in}: in the trace's chain order, not in its chain list")
            strays.add(scan_in)
            continue
        segment = SEGMENT.match(element)
        if segment:
            instance = plain(segment.group(1))
            index = int(segment.group(2))
            inside = block_chains.get(f"scan_in[{index}]")
            if inside is None or segment.group(3) != segment.group(2):
                chain["flops"] = "unknown"
                chain["clocks"].add("none")
            elif chain["flops"] != "unknown":
                chain["flops"] += inside["flops"]
                for clock in inside["clocks"]:
                    chain["clocks"].add(netlist.clock(netlist.pins.get(instance, {}).get(clock, "")))
            chain["through"].append(f"{instance} {index}")
        else:
            flop = plain(element)
            if flop not in netlist.pins:
                fail(f"{level} order: {flop} is not in the netlist")
            chain["clocks"].add(netlist.clock(netlist.pins[flop].get("CLK", "")))

    for chain in chains.values():
        chain["clock"] = ",".join(sorted(chain["clocks"])) or "none"
        chain["through"] = "+".join(chain["through"]) or "own"
    return chains, len(strays)


def simulated(level, netlists, logs):
    """Chains of a level as the scan shift simulation drives them, by scan input port."""
    blocks = [netlists[SLICE]] if level == TOP else []
    _, chains = netsim_prepare.level_chains(level, netlists[level], blocks, logs)
    result = {}
    for index, (name, clock, flops) in enumerate(chains):
        instance, number = name.rsplit(" ", 1)
        through = "own" if instance == level else f"{instance} {number}"
        result[f"scan_in[{index}]"] = {"scan_out": f"scan_out[{index}]", "flops": flops, "clock": clock,
                                       "through": through}
    return result


def compare(level, trace, simulation, misses):
    for port in sorted(set(trace) | set(simulation), key=lambda name: int(re.sub(r"\D", "", name) or -1)):
        if port not in trace:
            print(f"MISS {level} {port}: in the simulation, not in the trace")
            misses += 1
            continue
        if port not in simulation:
            print(f"MISS {level} {port}: in the trace, not in the simulation")
            misses += 1
            continue
        for field in ("scan_out", "clock", "flops", "through"):
            if trace[port][field] != simulation[port][field]:
                print(f"MISS {level} {port}: {field} {trace[port][field]} in the trace, "
                      f"{simulation[port][field]} in the simulation")
                misses += 1
    lengths = sorted({chain["flops"] for chain in trace.values() if isinstance(chain["flops"], int)})
    through = sum(chain["through"] != "own" for chain in trace.values())
    print(f"{level}: {len(trace)} chains traced, {len(simulation)} simulated, {through} through blocks, "
          f"lengths {lengths[0] if lengths else '-'} to {lengths[-1] if lengths else '-'}, {misses} misses")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, help="folder of the chain trace")
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=NETLIST, as simulated")
    parser.add_argument("--stitch-log", action="append", required=True, help="LEVEL=LOG, as simulated")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    args = parser.parse_args()

    netlists = dict(entry.split("=", 1) for entry in args.netlist)
    logs = dict(entry.split("=", 1) for entry in args.stitch_log)
    for level in (SLICE, TOP):
        if level not in netlists or level not in logs:
            fail(f"no netlist or stitch log given for {level}")
    outputs = output_pins(args.lef)

    # The slice first, because the top's chains count the slice's traced lengths.
    slice_trace, slice_misses = traced(args.trace, SLICE, Netlist(netlists[SLICE], SLICE, outputs), {})
    misses = compare(SLICE, slice_trace, simulated(SLICE, netlists, logs), slice_misses)
    top_trace, top_misses = traced(args.trace, TOP, Netlist(netlists[TOP], TOP, outputs), slice_trace)
    misses += compare(TOP, top_trace, simulated(TOP, netlists, logs), top_misses)
    if misses:
        sys.exit(f"scan compare: {misses} misses")
    print("scan compare: trace and simulation agree on every chain")


if __name__ == "__main__":
    main()
