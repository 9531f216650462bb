#!/usr/bin/env python3
"""Checks that the restart register's decode, as mapped onto spare cells, holds its data input still
while the request is not being taken.

check_decode.py NETLIST

The register reads the register port's request fields, which change while the synchronized request
is low. Each data input restart_next[p] must be a conjunction of its inputs, built as a tree of
AND-type gates (AND, NAND, OR, NOR, inverters, buffers) in which no net is reached twice. In such a
tree an input at its controlling value holds every gate on its way to the output, so the output
stays at 0 whatever the other inputs do. The cone must hold the qualifiers: the core reset, the
synchronized request, captured and acknowledge. Fails on any other cell, a net reached twice, a
function that is not the conjunction, a missing qualifier or output, or a netlist it can't read."""
import itertools
import re
import sys

QUALIFIERS = ("core_reset_n", "requested_n", "captured_n", "acknowledge_n")
OUTPUTS = 6

# Function of each AND-type kind, by the name without drive and flavour
FUNCTIONS = {
    "INV": lambda v: not v[0],
    "BUF": lambda v: v[0],
    "AND2": all, "AND3": all,
    "NAND2": lambda v: not all(v), "NAND3": lambda v: not all(v),
    "OR2": any,
    "NOR2": lambda v: not any(v), "NOR3": lambda v: not any(v),
}
INPUT_PINS = ("A", "B", "C")


def fail(text):
    sys.exit(f"check_decode: FAIL {text}")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"can't read {sys.argv[1]}: {error}")
    if re.search(r"\n\s*assign\s", text):
        fail(f"{sys.argv[1]} has an assign")
    drivers = {}
    cells = re.findall(r"([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);", text)
    if not cells:
        fail(f"no cells in {sys.argv[1]}")
    for master, name, body in cells:
        kind = re.sub(r"(x[0-9]+f?|xp[0-9]+)?_ASAP7_75t_[A-Z]+$", "", master)
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if "Y" not in pins:
            fail(f"{name} ({master}) has no output Y")
        drivers[pins["Y"]] = (name, kind, pins)

    for port in range(OUTPUTS):
        output = f"restart_next[{port}]"
        if output not in drivers:
            fail(f"nothing drives {output}")
        seen = set()
        leaves = []

        def walk(net):
            if net in seen:
                fail(f"{output}: {net} is reached twice, so the cone is not a tree")
            seen.add(net)
            if net not in drivers:
                leaves.append(net)
                return
            name, kind, pins = drivers[net]
            if kind not in FUNCTIONS:
                fail(f"{output}: {name} is a {kind}, not an AND-type gate")
            for pin in INPUT_PINS:
                if pin in pins:
                    walk(pins[pin])

        walk(output)

        def value(net, assignment):
            if net not in drivers:
                return assignment[net]
            name, kind, pins = drivers[net]
            return FUNCTIONS[kind]([value(pins[pin], assignment) for pin in INPUT_PINS if pin in pins])

        missing = [name for name in QUALIFIERS if name not in leaves]
        if missing:
            fail(f"{output} does not read {', '.join(missing)}")
        ones = [bits for bits in itertools.product((False, True), repeat=len(leaves))
                if value(output, dict(zip(leaves, bits)))]
        if len(ones) != 1:
            fail(f"{output} is true for {len(ones)} of {2 ** len(leaves)} inputs, not a conjunction")
        print(f"check_decode: {output} is a conjunction of {len(leaves)} inputs, "
              f"a tree of {len(seen) - len(leaves)} gates")
    print("check_decode: passed")


if __name__ == "__main__":
    main()
