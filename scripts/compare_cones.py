#!/usr/bin/env python3
"""Compare two flat netlists of oberalp_tx cone by cone.

compare_cones.py LIBERTY_LIST BEFORE.v AFTER.v [--units U1,U2,...] [--report FILE]

Each register and macro input pin, and each output port, is an end point. Its cone is the logic that
drives it, back to ports, register outputs and macro outputs, which count by their names. Buffers are
passed through, drive strength and threshold flavour are left out of each cell's type, and tie cells
count as constants, so a cone is "same" when both netlists build it from the same cells joined the same
way. End points are grouped by unit, the first part of the instance name (u_staging_buffer, ...); output
ports form the group "ports".

With --units, the run fails unless every end point of the named units is the same in both netlists.
It also fails on a netlist that it can't read: no module, an instance line it can't parse, a cell that
no Liberty file describes, a net with two drivers, or a loop of logic.
"""
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict


def fail(text):
    sys.exit("compare_cones: FAIL " + text)


def read_liberty(paths):
    """Output pins of every cell, by cell name."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        cells = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M))
        if not cells:
            fail(f"no cell in the Liberty file {path}")
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            pins = set()
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*(\{[^{}]*\}[^{}]*)*)', body):
                if re.search(r'direction\s*:\s*"?output', pin.group(2)):
                    pins.add(pin.group(1))
            # Bus pins of the register files: bus (NAME) { ... direction : output
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                window = body[bus.end():bus.end() + 400]
                if re.search(r'direction\s*:\s*"?output', window):
                    pins.add(bus.group(1))
            outputs[cell.group(1)] = pins
    return outputs


INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*;\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def base_type(master):
    """A cell's logic: the name without drive strength and flavour (NAND2x1p5_ASAP7_75t_SL -> NAND2)."""
    match = re.match(r'^([A-Za-z0-9]+?)x\d+(p\d+)?(f)?_ASAP7_75t_(R|L|SL|SRAM)$', master)
    return match.group(1) if match else master


def bits(net):
    """A connection as a list of bit nets (buses are written bit by bit by the synthesis tool)."""
    net = net.strip()
    if net.startswith("{"):
        return [item.strip() for item in net[1:-1].split(",")]
    return [net]


def declared(text, direction):
    """Bit names of the ports of one direction in a module's text."""
    names = set()
    for match in re.finditer(r'\b' + direction + r'\s+(\[(\d+):(\d+)\]\s+)?((\\\S+|\w+)(\s*,\s*(\\\S+|\w+))*)\s*;', text):
        for name in [item.strip() for item in match.group(4).split(",")]:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for index in range(min(high, low), max(high, low) + 1):
                    names.add(f"{name}[{index}]")
            else:
                names.add(name)
    return names


def read_netlist(path, outputs):
    """Modules of a netlist: name -> (instances, output bits, assigns). Kept units of a hierarchical
    netlist are modules of their own; their outputs are added to the cells' output pins."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    chunks = [chunk for chunk in text.split("endmodule") if chunk.strip()]
    modules = {}
    for chunk in chunks:
        header = re.search(r'\bmodule\s+(\\\S+|[\w$]+)\s*\(', chunk)
        if not header:
            fail(f"no module in {path}")
        name = header.group(1)
        ports_out = declared(chunk, "output")
        outputs[name] = {re.sub(r'\[\d+\]$', '', bit) for bit in ports_out}
        modules[name] = chunk
    if not modules:
        fail(f"no module in {path}")
    result = {}
    for module, chunk in modules.items():
        body = chunk[chunk.index(";") + 1:]
        assigns = {}
        for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
            assigns[match.group(1)] = match.group(2)
        instances = []
        for whole in body.split(";"):
            whole = " ".join(whole.split())
            if not whole or whole.split(" ", 1)[0] in KEYWORDS:
                continue
            match = INSTANCE.match(whole + ";")
            if not match:
                fail(f"can't read this statement of {path}: {whole[:120]}")
            master, name, connections = match.groups()
            if master not in outputs:
                fail(f"{path}: cell {master} of {name} is in no Liberty file and no module")
            pins = {pin: net for pin, net in CONNECTION.findall(connections)}
            instances.append((master, name.lstrip("\\").strip(), pins))
        result[module] = (instances, declared(chunk, "output"), assigns)
    return result


def is_register(master, modules):
    return master in modules or bool(re.match(r'^(DFF|SDF|DHL|DLL|ICG|fakeregfile)', master))


def is_output(master, pin, outputs):
    return pin in outputs[master] or re.sub(r'\[\d+\]$', '', pin) in outputs[master]


def module_cones(path, module, instances, ports_out, assigns, outputs, modules):
    driver = {}
    for master, name, pins in instances:
        for pin, net in pins.items():
            if is_output(master, pin, outputs):
                for index, bit in enumerate(bits(net)):
                    if not bit:
                        continue
                    if bit in driver:
                        fail(f"{path}: net {bit} of {module} has two drivers, {driver[bit][1]} and {name}")
                    driver[bit] = (master, name, pin if len(bits(net)) == 1 else f"{pin}[{index}]", pins)
    memo = {}
    active = set()

    def net_hash(net):
        net = net.strip()
        while net in assigns and net not in driver:
            net = assigns[net]
        if re.match(r"^\d+'[bh][01]+$", net):
            return "const:" + net[-1]
        if net in memo:
            return memo[net]
        if net not in driver:
            result = "port:" + net
        else:
            master, name, pin, pins = driver[net]
            kind = base_type(master)
            if is_register(master, modules):
                result = f"out:{name}:{pin}"
            elif kind.startswith("TIEHI"):
                result = "const:1"
            elif kind.startswith("TIELO"):
                result = "const:0"
            elif kind.startswith("BUF") or kind.startswith("HB"):
                (only,) = [value for key, value in pins.items() if not is_output(master, key, outputs)]
                result = net_hash(only)
            else:
                if net in active:
                    fail(f"{path}: a loop of logic runs through {net}")
                active.add(net)
                inputs = sorted((key, net_hash(value)) for key, value in pins.items()
                                if not is_output(master, key, outputs))
                active.discard(net)
                digest = hashlib.sha1(repr((kind, pin, inputs)).encode()).hexdigest()
                result = "cell:" + digest
        memo[net] = result
        return result

    result = {}
    for master, name, pins in instances:
        if is_register(master, modules):
            for pin, net in pins.items():
                if is_output(master, pin, outputs):
                    continue
                for index, bit in enumerate(bits(net)):
                    result[(module, name, pin if len(bits(net)) == 1 else f"{pin}[{index}]")] = net_hash(bit)
    for port in ports_out:
        result[(module, "port", port)] = net_hash(port)
    return result


def cones(path, outputs):
    netlist = read_netlist(path, outputs)
    result = {}
    for module, (instances, ports_out, assigns) in netlist.items():
        result.update(module_cones(path, module, instances, ports_out, assigns, outputs, netlist))
    return result


def unit_of(key, top):
    """A kept unit's module name, or within the top the first part of the instance name."""
    module, name = key[0], key[1]
    if module != top:
        return module
    if name == "port":
        return "ports"
    return name.split(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty_list", help="file with one Liberty path a line")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--units", default="", help="units whose every end point must be the same")
    parser.add_argument("--top", default="oberalp_tx")
    parser.add_argument("--report", help="file for the end points that differ")
    args = parser.parse_args()
    sys.setrecursionlimit(1000000)
    with open(args.liberty_list) as file:
        libraries = [line.strip() for line in file if line.strip()]
    if not libraries:
        fail(f"no Liberty file in {args.liberty_list}")
    outputs = read_liberty(libraries)
    before = cones(args.before, outputs)
    after = cones(args.after, outputs)
    table = defaultdict(lambda: [0, 0, 0, 0])
    differ = []
    for key in sorted(set(before) | set(after)):
        row = table[unit_of(key, args.top)]
        if key not in after:
            row[2] += 1
            differ.append(("only before", key))
        elif key not in before:
            row[3] += 1
            differ.append(("only after", key))
        elif before[key] == after[key]:
            row[0] += 1
        else:
            row[1] += 1
            differ.append(("differs", key))
    print(f"{'unit':28} {'same':>7} {'differ':>7} {'before':>7} {'after':>7}")
    totals = [0, 0, 0, 0]
    for unit in sorted(table):
        row = table[unit]
        totals = [a + b for a, b in zip(totals, row)]
        print(f"{unit:28} {row[0]:7} {row[1]:7} {row[2]:7} {row[3]:7}")
    print(f"{'all':28} {totals[0]:7} {totals[1]:7} {totals[2]:7} {totals[3]:7}")
    print("(same: same cells in both; differ: other cells; before/after: end point in one netlist only)")
    if args.report:
        with open(args.report, "w") as file:
            for what, key in differ:
                file.write(f"{what} {' '.join(key)}\n")
    status = 0
    for unit in filter(None, args.units.split(",")):
        if unit not in table:
            print(f"compare_cones: FAIL unit {unit} has no end point")
            status = 1
            continue
        row = table[unit]
        if row[1] or row[2] or row[3]:
            print(f"compare_cones: FAIL {unit}: {row[1]} end points differ, {row[2] + row[3]} in one netlist only")
            status = 1
    if args.units and status == 0:
        print(f"compare_cones: every end point of {args.units} is the same")
    return status


if __name__ == "__main__":
    sys.exit(main())
