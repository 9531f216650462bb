#!/usr/bin/env python3
"""Copy of a netlist with planted scan faults, which scan_faults.expected says how to report."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402


def statement(text, name):
    """Start and end of an instance's statement in the netlist text."""
    token = name + " " if name.startswith("\\") else name
    match = re.search(r"(?m)^\s*[A-Za-z_]\w*\s+" + re.escape(token) + r"\s*\(", text)
    if match is None:
        raise SystemExit(f"instance {name} not found in the netlist text")
    return match.start(), text.index(");", match.end()) + 2


def connection(text, name, pin):
    start, end = statement(text, name)
    match = re.compile(r"\." + pin + r"\((.*?)\)").search(text, start, end)
    if match is None:
        raise SystemExit(f"{name} has no connection on {pin}")
    return match.start(1), match.end(1)


def reconnect(text, name, pin, value):
    start, end = connection(text, name, pin)
    return text[:start] + value + text[end:], text[start:end]


def declare(text, net):
    header = text.index(");", text.index("module ")) + 2
    return text[:header] + f"\n wire {net};" + text[header:]


def flops_of(chain):
    return [element for element in chain.elements if scan_chains.base_name(element.cell).startswith("SDFH")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["links", "enable"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    models = scan_chains.read_models(arguments.models)
    netlist = scan_chains.Netlist(arguments.netlist)
    chains, problems = scan_chains.trace(netlist, models)
    if problems:
        raise SystemExit("the netlist has scan faults already: " + "; ".join(problems[:3]))
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.case == "links":
        # One scan input of chain 3 left open
        broken = flops_of(chains[3])[len(chains[3].elements) // 2]
        text, _ = reconnect(text, broken.name, "SI", "scan_fault_open")
        text = declare(text, "scan_fault_open")
        print(f"chain 3: scan input of {broken.name} left open")

        # Chain 7: the scan inputs of elements 100 and 300 swapped, which closes elements 100 to
        # 299 into a loop
        first, second = flops_of(chains[7])[100], flops_of(chains[7])[300]
        text, first_source = reconnect(text, first.name, "SI", "SWAP_PLACEHOLDER")
        text, second_source = reconnect(text, second.name, "SI", first_source)
        text, _ = reconnect(text, first.name, "SI", second_source)
        print(f"chain 7: scan inputs of {first.name} and {second.name} swapped")
    else:
        # Chain 11: one flop's scan enable tied low, so it takes its data input in shift, which is
        # unknown from the start
        flop = flops_of(chains[11])[600]
        text, _ = reconnect(text, flop.name, "SE", "1'b0")
        print(f"chain 11: scan enable of {flop.name} tied low")

        # Chain 13: one flop's scan enable tied low and its data input high, so it holds a constant
        flop = flops_of(chains[13])[400]
        text, _ = reconnect(text, flop.name, "SE", "1'b0")
        text, _ = reconnect(text, flop.name, "D", "1'b1")
        print(f"chain 13: scan enable of {flop.name} tied low, data input tied high")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
