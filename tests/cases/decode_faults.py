#!/usr/bin/env python3
"""Copies of the restart decode's netlist with one planted fault each, for check_decode.py, which
decode_faults.expected says how to report.

decode_faults.py CASE NETLIST OUTPUT

xor:         the gate that drives restart_next[0] becomes an XOR2
unqualified: the synchronized request's input pins read a net of their own, request_fault
reconverge:  an input of the gate that drives restart_next[0] reads the gate's other input's net"""
import re
import sys


def driver(text, net):
    pattern = re.compile(r"([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*\.Y\(" + re.escape(net) + r"\)[^;]*)\);")
    match = pattern.search(text)
    if not match:
        sys.exit(f"decode_faults: nothing drives {net}")
    return match


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    case, source, output = sys.argv[1:]
    text = open(source).read()
    if case == "xor":
        match = driver(text, "restart_next[0]")
        text = text[:match.start(1)] + "XOR2x1_ASAP7_75t_L" + text[match.end(1):]
    elif case == "unqualified":
        text, count = re.subn(r"\.(\w+)\(requested_n\)", r".\1(request_fault)", text)
        if count == 0:
            sys.exit("decode_faults: no pin reads requested_n")
    elif case == "reconverge":
        match = driver(text, "restart_next[0]")
        pins = re.findall(r"\.(A|B|C)\(([^()]*)\)", match.group(3))
        if len(pins) < 2:
            sys.exit("decode_faults: the output gate has one input")
        (first, first_net), (second, _) = pins[0], pins[1]
        body = re.sub(r"\." + second + r"\([^()]*\)", "." + second + "(" + first_net + ")", match.group(3))
        text = text[:match.start(3)] + body + text[match.end(3):]
    else:
        sys.exit(f"decode_faults: no case {case}")
    open(output, "w").write(text)


if __name__ == "__main__":
    main()
