#!/usr/bin/env python3
"""Harness and cell models for a netlist simulation of one level."""

import argparse
import glob
import os
import re
import sys

# The kit has Verilog models of its R cells only. The L cells that the
# netlists use have the same functions, so each is run on its R model.
KIT_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]
MODEL_SUFFIX = "_ASAP7_75t_R"
CLOCKS = ["clk", "cfg_clk"]
RESETS = ["rst_n", "cfg_rst_n"]
SCAN_PORTS = ["scan_en", "scan_in"]

# Control outputs are found by these words in their names.
CONTROL_WORDS = {"valid", "ready", "credit", "error", "flag", "done", "ack", "free", "status"}

# Outputs that tell that a level has left reset, and the edge at which the
# interface specification (section Resets) has them rise, counted from the
# first clk edge after rst_n rises. The slice's own edge is not specified.
READY_OUTPUTS = {
    "sf_slice": (["init_done"], 0),
    "snoop_filter": (["req0_ready", "req1_ready", "req2_ready", "req3_ready"], 264),
}


def fail(message):
    sys.exit("netsim: " + message)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def module_ports(text, module):
    """Ports of a module in a netlist, in header order, as (direction, width, name)."""
    found = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not found:
        fail(f"module {module} not found")
    order = [name.strip() for name in found.group(1).split(",")]
    declared = {}
    for direction, msb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                           found.group(2), re.M):
        declared[name] = (direction, int(msb) + 1 if msb else 1)
    missing = [name for name in order if name not in declared]
    if missing:
        fail(f"{module}: no declaration for {', '.join(missing)}")
    return [(declared[name][0], declared[name][1], name) for name in order]


def chains_from_log(path):
    """Chains listed by the stitch log as {index: (clock, flops)}."""
    chains = {}
    for index, clock, flops in re.findall(r"^chain\s+(\d+)\s+(\S+)\s+(\d+) flops$", read(path), re.M):
        chains[int(index)] = (clock, int(flops))
    if not chains:
        fail(f"no chains listed in {path}")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} does not list chains 0 to {len(chains) - 1}")
    return chains


def level_chains(level, netlist, blocks, logs):
    """Ports of a level and its chains in scan port order, as (name, clock, flops)."""
    text = read(netlist)
    ports = module_ports(text, level)

    # Chains of the level, then those of each block instance, which the
    # package places after the level's own on the scan ports.
    chains = [(f"{level} {index}", clock, flops)
              for index, (clock, flops) in sorted(chains_from_log(logs[level]).items())]
    for block in blocks:
        module = re.search(r"^module\s+(\w+)", read(block), re.M).group(1)
        block_chains = chains_from_log(logs[module])
        instances = re.findall(r"^\s*%s\s+\\?(\S+)\s*\(" % module, text, re.M)
        if not instances:
            fail(f"no instance of {module} in {netlist}")
        for instance in sorted(instances, key=lambda name: [int(number) for number in re.findall(r"\d+", name)]):
            chains += [(f"{instance} {index}", clock, flops)
                       for index, (clock, flops) in sorted(block_chains.items())]
    width = {name: width for _, width, name in ports}
    if width.get("scan_in") != len(chains) or width.get("scan_out") != len(chains):
        fail(f"{len(chains)} chains in the stitch logs, {width.get('scan_in')} scan ports")
    for name, clock, _ in chains:
        if clock not in CLOCKS:
            fail(f"chain {name} is on {clock}, which the testbenches do not drive")
    return ports, chains


def string_list(values):
    return "'{" + ", ".join(f'"{value}"' for value in values) + "}"


def int_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def harness(level, ports, chains):
    lines = [f"// Ports and chains of {level}, written for its netlist simulation", ""]

    # port signals, with both clocks and resets whatever the level has
    names = [name for _, _, name in ports]
    for name in CLOCKS + RESETS:
        if name not in names:
            lines.append(f"logic {name};")
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire "
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"{kind} {vector}{name};")
    lines += ["", f"{level} dut (.*);", ""]

    # quiet functional inputs
    lines.append("task automatic quiet_inputs();")
    for direction, _, name in ports:
        if direction == "input" and name not in CLOCKS + RESETS + SCAN_PORTS:
            lines.append(f"  {name} = '0;")
    lines += ["endtask", ""]

    # control outputs, bit 0 first in the names
    control = [(width, name) for direction, width, name in ports
               if direction == "output" and CONTROL_WORDS & set(name.split("_"))]
    if not control:
        fail(f"{level}: no control outputs found")
    bit_names = []
    for width, name in reversed(control):
        bit_names += [f"{name}[{bit}]" if width > 1 else name for bit in range(width)]
    lines.append(f"localparam int CONTROL_BITS = {len(bit_names)};")
    lines.append(f"localparam string CONTROL_OUTPUTS = \"{' '.join(name for _, name in control)}\";")
    lines.append(f"localparam string CONTROL_NAME [CONTROL_BITS] = {string_list(bit_names)};")
    lines.append(f"wire [CONTROL_BITS-1:0] control = {{{', '.join(name for _, name in control)}}};")
    lines.append("")

    ready, ready_edge = READY_OUTPUTS[level]
    lines.append(f"localparam string READY_OUTPUTS = \"{' '.join(ready)}\";")
    lines.append(f"localparam int READY_EDGE = {ready_edge};")
    lines.append(f"wire level_ready = &{{{', '.join(ready)}}};")
    lines.append(f"wire level_ready_any = |{{{', '.join(ready)}}};")
    lines.append("")

    # chains by scan port
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int CLOCKS = {len(CLOCKS)};")
    lines.append(f"localparam string CLOCK_NAME [CLOCKS] = {string_list(CLOCKS)};")
    lines.append(f"localparam int CHAIN_LENGTH [CHAINS] = {int_list(flops for _, _, flops in chains)};")
    lines.append(f"localparam int CHAIN_CLOCK [CHAINS] = {int_list(CLOCKS.index(clock) for _, clock, _ in chains)};")
    lines.append(f"localparam string CHAIN_NAME [CHAINS] = {string_list(name for name, _, _ in chains)};")
    return "\n".join(lines) + "\n"


def cell_models(netlists, kit_files, own_models):
    """Cells of the netlists mapped onto the kit's models of the same cells."""
    ports = {}
    for path in kit_files:
        text = read(path)
        for name, header, body in re.findall(r"^module\s+(\w+)%s\s*\((.*?)\);(.*?)^endmodule" % MODEL_SUFFIX,
                                             text, re.S | re.M):
            order = [port.strip() for port in header.split(",") if port.strip()]
            direction = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M):
                for port in names.split(","):
                    direction[port.strip()] = kind
            ports[name] = [(direction.get(port, "input"), port) for port in order]
        for name in re.findall(r"^module\s+(\w+)%s\s*;" % MODEL_SUFFIX, text, re.M):
            ports[name] = []

    used = set()
    for path in netlists:
        text = read(path)
        for suffix in KIT_SUFFIXES:
            used |= {(name, suffix) for name in re.findall(r"^\s*(\w+)%s\s" % suffix, text, re.M)}

    # The kit has models in RVT alone, so LVT and SLVT cells take the RVT
    # model of the same function.
    lines = ["// Cells of the netlists on the kit's own models", ""]
    for name, suffix in sorted(used):
        if name + suffix in own_models:
            continue
        if name not in ports:
            fail(f"no kit model for {name}{suffix}")
        pins = ports[name]
        if not pins:
            lines += [f"module {name}{suffix};", "endmodule", ""]
            continue
        lines.append(f"module {name}{suffix} ({', '.join(pin for _, pin in pins)});")
        for kind, pin in pins:
            lines.append(f"  {kind} {pin};")
        connections = ", ".join(f".{pin}({pin})" for _, pin in pins)
        lines.append(f"  {name}{MODEL_SUFFIX} model ({connections});")
        lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(READY_OUTPUTS))
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block inside it")
    parser.add_argument("--stitch-log", action="append", required=True, help="MODULE=LOG")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", required=True, help="folder of the project's own models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    logs = dict(entry.split("=", 1) for entry in args.stitch_log)
    ports, chains = level_chains(args.level, args.netlist, args.block, logs)

    own_models = set()
    for path in glob.glob(os.path.join(args.models, "*.sv")):
        own_models |= set(re.findall(r"^module\s+(\w+)", read(path), re.M))
    kit_files = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v"))) + [os.path.join(args.kit, "empty.v")]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "harness.svh"), "w") as handle:
        handle.write(harness(args.level, ports, chains))
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(cell_models([args.netlist] + args.block, kit_files, own_models))
    with open(os.path.join(args.out, "kit_files.txt"), "w") as handle:
        handle.write("\n".join(kit_files) + "\n")


if __name__ == "__main__":
    main()
