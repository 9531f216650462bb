#!/usr/bin/env python3
"""Copy of the restart revision's netlist with the data inputs of the first two restart flops
swapped, which the equivalence step must refuse.

restart_swap.py NAMES NETLIST OUTPUT

NAMES is the ECO's restart_registers.txt: a spare flop and its register a line."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    names, source, output = sys.argv[1:]
    flops = [line.split()[0] for line in open(names) if line.strip() and not line.startswith("#")]
    if len(flops) < 2:
        sys.exit(f"restart_swap: fewer than two flops in {names}")
    text = open(source).read()
    nets = []
    for flop in flops[:2]:
        match = re.search(r"\n\s*\w+\s+" + re.escape(flop) + r"\s*\(([^;]*)\);", text)
        if not match:
            sys.exit(f"restart_swap: no instance {flop} in {source}")
        data = re.search(r"\.D\(([^()]*)\)", match.group(1))
        if not data:
            sys.exit(f"restart_swap: {flop} has no data input")
        nets.append((match, data))
    # absolute spans of the two nets, replaced from the later one back
    (first, first_data), (second, second_data) = nets
    spans = sorted([(first.start(1) + first_data.start(1), first.start(1) + first_data.end(1), second_data.group(1)),
                    (second.start(1) + second_data.start(1), second.start(1) + second_data.end(1), first_data.group(1))],
                   reverse=True)
    for start, end, net in spans:
        text = text[:start] + net + text[end:]
    open(output, "w").write(text)
    print(f"restart_swap: data inputs of {flops[0]} and {flops[1]} swapped")


if __name__ == "__main__":
    main()
