#!/usr/bin/env python3
"""Faulty copies of a netlist, which the netlist simulations must fail."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);\n", re.S | re.M)


def scan_flops(text):
    flops = [match for match in INSTANCE.finditer(text) if match.group(1).startswith("SDFH")]
    if len(flops) < 2:
        sys.exit("netsim_bad: fewer than two scan flops")
    return flops


def pin_net(match, pin):
    found = re.search(r"\.%s\(([^()]*)\)" % pin, match.group(3))
    if not found:
        sys.exit(f"netsim_bad: {match.group(2).strip()} has no pin {pin}")
    return found.group(1)


def with_pin(match, pin, net):
    connections = re.sub(r"\.%s\([^()]*\)" % pin, f".{pin}({net})", match.group(3))
    return f" {match.group(1)} {match.group(2)}({connections});\n"


def replace(text, edits):
    """Instances replaced by new text, from the end so that offsets hold."""
    for match, new in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + new + text[match.end():]
    return text


# Two flops far apart in the file take each other's scan input. Whatever
# chains they sit in, at least one chain changes its length or its pattern.
def swap(text):
    flops = scan_flops(text)
    first = flops[0]
    second = flops[len(flops) // 2]
    first_net = pin_net(first, "SI")
    second_net = pin_net(second, "SI")
    print(f"scan inputs of {first.group(2).strip()} and {second.group(2).strip()} swapped")
    return replace(text, [(first, with_pin(first, "SI", second_net)), (second, with_pin(second, "SI", first_net))])


# One flop's scan input is tied low, which cuts its chain.
def cut(text):
    flops = scan_flops(text)
    flop = flops[len(flops) // 3]
    print(f"scan input of {flop.group(2).strip()} tied low")
    return replace(text, [(flop, with_pin(flop, "SI", "1'b0"))])


# The output is taken over by a sticky flop without reset, which sets on the
# output's own value, so it holds the unknown value it starts with.
def unreset(text, port):
    drivers = [match for match in INSTANCE.finditer(text)
               if re.search(r"\.(Y|QN)\(%s\)" % re.escape(port), match.group(3))]
    if len(drivers) != 1:
        sys.exit(f"netsim_bad: {len(drivers)} drivers of {port}")
    driver = drivers[0]
    pin = re.search(r"\.(Y|QN)\(%s\)" % re.escape(port), driver.group(3)).group(1)
    print(f"{port} driven by a flop without reset, behind {driver.group(2).strip()}")

    if not re.search(r"^\s*input clk;", text, re.M):
        sys.exit("netsim_bad: no clk port")
    wires = f" wire {port}_with_reset;\n wire {port}_sticky_d;\n wire {port}_sticky_qn;\n"
    cells = (f" OR2x2_ASAP7_75t_L {port}_sticky_or (.A({port}_with_reset),\n    .B({port}),\n"
             f"    .Y({port}_sticky_d));\n"
             f" SDFHx1_ASAP7_75t_L {port}_sticky (.CLK(clk),\n    .D({port}_sticky_d),\n    .SE(1'b0),\n"
             f"    .SI(1'b0),\n    .QN({port}_sticky_qn));\n"
             f" INVx1_ASAP7_75t_L {port}_sticky_inv (.A({port}_sticky_qn),\n    .Y({port}));\n")
    return replace(text, [(driver, wires + with_pin(driver, pin, f"{port}_with_reset") + cells)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "cut", "unreset"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", default="rsp_valid")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.fault == "swap":
        text = swap(text)
    elif args.fault == "cut":
        text = cut(text)
    else:
        text = unreset(text, args.port)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
