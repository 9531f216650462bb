#!/usr/bin/env python3
"""Copy of a netlist with planted reset faults, which reset_faults.expected says how to report."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_chains  # noqa: E402
from scan_faults import connection, declare, reconnect  # noqa: E402


def output_register(connectivity, port):
    """The flop that drives an output port through buffers and inverters."""
    source, net = connectivity.backward(port)
    if not isinstance(source, scan_chains.Instance) or "QN" not in source.pins:
        raise SystemExit(f"{port} is not driven by a flop through buffers and inverters")
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", choices=["registers"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    arguments = parser.parse_args()

    models = scan_chains.read_models(arguments.models)
    netlist = scan_chains.Netlist(arguments.netlist)
    connectivity = scan_chains.Connectivity(netlist, models)
    with open(arguments.netlist) as handle:
        text = handle.read()

    # reg_ack's register takes its data from an open net
    flop = output_register(connectivity, "reg_ack")
    text, _ = reconnect(text, flop.name, "D", "reset_fault_open")
    text = declare(text, "reset_fault_open")
    print(f"reg_ack: data input of {flop.name} left open")

    # egress_credit_valid's register holds its own state, as if it had lost its reset term
    flop = output_register(connectivity, "egress_credit_valid")
    start, end = connection(text, flop.name, "QN")
    state = text[start:end]
    text, _ = reconnect(text, flop.name, "D", "reset_fault_held")
    text = declare(text, "reset_fault_held")
    end = text.rindex("endmodule")
    hold = f" INVx1_ASAP7_75t_R reset_fault_hold (.A({state}), .Y(reset_fault_held));\n"
    text = text[:end] + hold + text[end:]
    print(f"egress_credit_valid: {flop.name} holds its state")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
