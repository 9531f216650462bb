#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, and the cell shim that lets the netlist simulate."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>\S)
""", re.VERBOSE)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
KIT_SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
DATA_TYPES = {"wire", "logic", "reg", "signed", "unsigned", "var"}

# Cells that pass a scan bit on unchanged or inverted
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


def tokens(text):
    text = COMMENTS.sub(" ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        yield kind, value


class Stream:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self):
        item = self.peek()
        if item[0] is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        self.position += 1
        return item

    def expect(self, value):
        kind, found = self.take()
        if found != value:
            raise NetlistError(f"{self.source}: expected '{value}' but found '{found}' "
                               f"(token {self.position})")

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"{self.source}: expected a name but found '{value}' (token {self.position})")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.source}: expected an index but found '{value}' "
                               f"(token {self.position})")
        return int(value)

    def skip_past(self, value):
        while self.take()[1] != value:
            pass


# Cell models

def read_models(paths):
    """Port names in order and their directions, for every module of the model files."""
    models = {}
    for path in paths:
        with open(path) as handle:
            stream = Stream(handle.read(), path)
        while stream.peek()[0] is not None:
            kind, value = stream.take()
            if value != "module":
                continue
            module = stream.name()
            order = []
            directions = {}
            direction = None
            while True:
                kind, value = stream.take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout"):
                    direction = value
                elif value in (";", ")"):
                    direction = None
                elif value == "[" and direction:
                    stream.skip_past("]")
                elif kind == "name" and direction and value not in DATA_TYPES:
                    directions[value] = direction
                    order.append(value)
            models[module] = (order, directions)
    return models


# Netlist

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            stream = Stream(handle.read(), path)
        self.source = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        while stream.peek()[1] != "module":
            if stream.peek()[0] is None:
                raise NetlistError(f"{path}: no module")
            stream.take()
        stream.take()
        self.name = stream.name()
        stream.skip_past(";")
        assign = 0
        while True:
            kind, value = stream.peek()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                stream.take()
                width = self.declaration_range(stream)
                while True:
                    name = stream.name()
                    if width:
                        self.ranges[name] = width
                    if value != "wire":
                        self.ports[name] = value
                    if stream.take()[1] == ";":
                        break
            elif value == "assign":
                stream.take()
                target = self.expression(stream)
                stream.expect("=")
                source = self.expression(stream)
                stream.expect(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)}")
                for left, right in zip(target, source):
                    assign += 1
                    self.instances.append(Instance(f"assign_{assign}", "assign", {"Y": [left], "A": [right]}))
            elif kind == "name":
                self.instances.append(self.instance(stream))
            else:
                raise NetlistError(f"{path}: unexpected '{value}' (token {stream.position})")

    def declaration_range(self, stream):
        if stream.peek()[1] != "[":
            return None
        stream.take()
        high = stream.number()
        stream.expect(":")
        low = stream.number()
        stream.expect("]")
        return high, low

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, stream):
        kind, value = stream.take()
        if value == "{":
            result = []
            while True:
                result += self.expression(stream)
                separator = stream.take()[1]
                if separator == "}":
                    return result
                if separator != ",":
                    raise NetlistError(f"unexpected '{separator}' in a concatenation")
        if kind == "number":
            return [f"constant {value}"]
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection (token {stream.position})")
        if stream.peek()[1] != "[":
            return self.bits(value)
        stream.take()
        high = stream.number()
        if stream.peek()[1] == ":":
            stream.take()
            low = stream.number()
            stream.expect("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        stream.expect("]")
        return [f"{value}[{high}]"]

    def instance(self, stream):
        cell = stream.name()
        if stream.peek()[1] == "#":
            raise NetlistError(f"parameters on an instance of {cell}")
        name = stream.name()
        pins = {}
        stream.expect("(")
        while stream.peek()[1] != ")":
            stream.expect(".")
            pin = stream.name()
            stream.expect("(")
            pins[pin] = [] if stream.peek()[1] == ")" else self.expression(stream)
            stream.expect(")")
            if stream.peek()[1] == ",":
                stream.take()
        stream.expect(")")
        stream.expect(";")
        return Instance(name, cell, pins)


# Shim

def write_shim(netlist, models, path):
    """Thin wrappers that take the L and SL flavours onto the R models, and empty physical cells."""
    used = collections.OrderedDict()
    for instance in netlist.instances:
        if instance.cell != "assign":
            used[instance.cell] = used.get(instance.cell, False) or bool(instance.pins)
    lines = [f"// Generated by scripts/scan_chains.py from {netlist.source}", ""]
    missing = []
    for cell, connected in used.items():
        if cell in models:
            continue
        match = KIT_SUFFIX.match(cell)
        model = f"{match.group('base')}_ASAP7_75t_R" if match else None
        if model in models:
            order, directions = models[model]
            lines.append(f"module {cell} ({', '.join(order)});")
            for port in order:
                lines.append(f"  {directions[port]} {port};")
            connections = ", ".join(f".{port}({port})" for port in order)
            lines.append(f"  {model} wrapped ({connections});")
            lines.append("endmodule")
            lines.append("")
        elif not connected:
            lines.append(f"module {cell};")
            lines.append("endmodule")
            lines.append("")
        else:
            missing.append(cell)
    if missing:
        raise NetlistError(f"no simulation model for {', '.join(sorted(missing))}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Chains

def base_name(cell):
    match = KIT_SUFFIX.match(cell)
    return match.group("base") if match else cell


class Connectivity:
    def __init__(self, netlist, models):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.netlist = netlist
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                if direction == "input":
                    self.drivers[bit] = (None, bit)
                else:
                    self.outputs[bit].append(bit)
        for instance in netlist.instances:
            if instance.cell == "assign":
                directions = {"Y": "output", "A": "input"}
            elif instance.cell in models:
                directions = models[instance.cell][1]
            else:
                match = KIT_SUFFIX.match(instance.cell)
                model = models.get(f"{match.group('base')}_ASAP7_75t_R") if match else None
                if model is None:
                    if instance.pins:
                        raise NetlistError(f"no model gives the pins of {instance.cell}")
                    continue
                directions = model[1]
            for pin, nets in instance.pins.items():
                if pin not in directions:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                for net in nets:
                    if directions[pin] == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def forward(self, net):
        """Scan inputs, lockup latches and output ports that a net reaches through buffers and inverters."""
        sinks = []
        seen = {net}
        pending = [(net, 0, 0)]
        while pending:
            net, inversions, cells = pending.pop()
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    sinks.append(("port", port, inversions, cells))
            for instance, pin in self.loads.get(net, []):
                base = base_name(instance.cell)
                if instance.cell == "assign" or BUFFER.match(base) or INVERTER.match(base):
                    inverted = 1 if INVERTER.match(base) else 0
                    for output in instance.pins.get("Y", []):
                        if output not in seen:
                            seen.add(output)
                            pending.append((output, inversions + inverted, cells + 1))
                elif base.startswith("SDFH") and pin == "SI":
                    sinks.append(("flop", instance, inversions, cells))
                elif base.startswith("DLL") and pin == "D" and instance.name.startswith("scan_lockup"):
                    sinks.append(("latch", instance, inversions, cells))
        return sinks

    def backward(self, net):
        """The element or port that drives a net through buffers and inverters."""
        for depth in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net
            instance, pin = driver
            if instance is None:
                return pin, net
            base = base_name(instance.cell)
            if instance.cell == "assign" or BUFFER.match(base) or INVERTER.match(base):
                net = instance.pins["A"][0]
                continue
            return instance, net
        return None, net

    def clock(self, instance):
        """The clock port behind a clock pin, the inversions on the way and the cells passed."""
        net = instance.pins.get("CLK", [None])[0]
        inversions = 0
        for depth in range(64):
            if net is None:
                return None, inversions, depth
            driver = self.drivers.get(net)
            if driver is None:
                return None, inversions, depth
            source, pin = driver
            if source is None:
                return pin, inversions, depth
            base = base_name(source.cell)
            if base.startswith("ICG"):
                net = source.pins["CLK"][0]
            elif source.cell == "assign" or BUFFER.match(base) or INVERTER.match(base):
                inversions += 1 if INVERTER.match(base) else 0
                net = source.pins["A"][0]
            else:
                return f"{source.cell} {source.name}", inversions, depth
        return None, inversions, 64


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.flops = 0
        self.latches = 0
        self.inverters = 0
        self.buffers = 0
        self.clocks = collections.Counter()

    @property
    def parity(self):
        return (self.flops + self.inverters) % 2


def trace(netlist, models):
    connectivity = Connectivity(netlist, models)
    problems = []
    inputs = netlist.bits("scan_in") if "scan_in" in netlist.ports else []
    outputs = netlist.bits("scan_out") if "scan_out" in netlist.ports else []
    if not inputs:
        raise NetlistError("the netlist has no scan_in port")
    if len(inputs) != len(outputs):
        problems.append(f"{len(inputs)} scan inputs but {len(outputs)} scan outputs")

    flops = [instance for instance in netlist.instances if base_name(instance.cell).startswith("SDFH")]
    position = {}
    chains = []
    for port in sorted(inputs, key=lambda bit: int(bit.split("[")[1][:-1])):
        index = int(port.split("[")[1][:-1])
        chain = Chain(index)
        chains.append(chain)
        net = port
        previous = port
        while True:
            sinks = connectivity.forward(net)
            if not sinks:
                problems.append(f"chain {index} is broken after {previous}: its output reaches no scan input")
                chain = None
                break
            if len(sinks) > 1:
                names = ", ".join(sink[1] if sink[0] == "port" else sink[1].name for sink in sinks[:4])
                problems.append(f"chain {index} forks after {previous} into {names}")
                chain = None
                break
            kind, sink, inversions, cells = sinks[0]
            chain.inverters += inversions
            chain.buffers += cells - inversions
            if kind == "port":
                if sink != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {sink}, not at scan_out[{index}]")
                    chain = None
                break
            if sink.name in position:
                other, place = position[sink.name]
                problems.append(f"chain {index} loops back into {sink.name} "
                                f"(chain {other}, element {place}) after {previous}")
                chain = None
                break
            position[sink.name] = (index, len(chain.elements))
            chain.elements.append(sink)
            if kind == "flop":
                chain.flops += 1
                net = (sink.pins.get("QN") or [None])[0]
            else:
                chain.latches += 1
                net = (sink.pins.get("Q") or [None])[0]
            previous = sink.name
            if net is None:
                problems.append(f"chain {index} is broken at {sink.name}: its output is open")
                chain = None
                break
        if chain is None:
            chains[-1] = None

    # Flops that no chain reached
    stray = [flop for flop in flops if flop.name not in position]
    if stray:
        problems.append(f"{len(stray)} scan flops are on no chain")
        reported = set()
        groups = 0
        for flop in stray:
            if flop.name in reported or groups >= 10:
                continue
            groups += 1
            walk = {}
            current = flop
            while True:
                walk[current.name] = len(walk)
                reported.add(current.name)
                source, net = connectivity.backward((current.pins.get("SI") or [None])[0])
                if isinstance(source, Instance) and base_name(source.cell).startswith("SDFH"):
                    if source.name in walk:
                        length = len(walk) - walk[source.name]
                        problems.append(f"a loop of {length} scan flops runs through {source.name}")
                        break
                    if source.name in position:
                        problems.append(f"{current.name} hangs off chain {position[source.name][0]} "
                                        f"after {source.name}")
                        break
                    if source.name in reported:
                        break
                    current = source
                    continue
                if source is None:
                    problems.append(f"the scan input of {current.name} is undriven ({net})")
                elif isinstance(source, Instance):
                    problems.append(f"the scan input of {current.name} comes from "
                                    f"{source.cell} {source.name}")
                else:
                    problems.append(f"the scan input of {current.name} comes from port {source}")
                break

    # Clocks along each chain
    # A chain may pass from reg_clk to clk only through a lockup latch on reg_clk. The other way, or
    # without the latch, a bit can be lost where the two clock trees are skewed.
    for chain in chains:
        if chain is None:
            continue
        domain = None
        latched = False
        for element in chain.elements:
            port, inversions, depth = connectivity.clock(element)
            if port is None or port not in ("clk", "reg_clk"):
                problems.append(f"chain {chain.index}: {element.name} is clocked from {port}, "
                                f"not from a clock port")
                continue
            if inversions % 2:
                problems.append(f"chain {chain.index}: {element.name} is clocked on the falling edge "
                                f"of {port}")
            if base_name(element.cell).startswith("DLL"):
                if port != domain:
                    problems.append(f"chain {chain.index}: lockup latch {element.name} is on {port}, "
                                    f"after flops on {domain}")
                latched = True
                continue
            chain.clocks[port] += 1
            if domain is not None and port != domain:
                if not (domain == "reg_clk" and port == "clk" and latched):
                    problems.append(f"chain {chain.index} passes from {domain} to {port} at {element.name} "
                                    f"without a lockup latch")
            domain = port
            latched = False
    return chains, problems


def write_report(chains, path, source):
    with open(path, "w") as handle:
        handle.write(f"# Scan chains of {source}\n")
        handle.write(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverters':>9} {'buffers':>7} "
                     f"{'parity':>6}  clocks\n")
        for chain in chains:
            handle.write(f"{chain.index:>5} {chain.flops:>6} {chain.latches:>7} {chain.inverters:>9} "
                         f"{chain.buffers:>7} {'odd' if chain.parity else 'even':>6}  "
                         f"{', '.join(f'{count} on {clock}' for clock, count in chain.clocks.items())}\n")


def write_header(chains, path, source):
    lengths = ", ".join(str(chain.flops) for chain in chains)
    parities = ", ".join(f"1'b{chain.parity}" for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {source}\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{parities}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--shim", help="write the wrappers of the L and SL cells here")
    parser.add_argument("--report", help="write the table of chains here")
    parser.add_argument("--header", help="write the chains' lengths and parities for the testbench here")
    arguments = parser.parse_args()

    try:
        models = read_models(arguments.models)
        netlist = Netlist(arguments.netlist)
        cells = sum(1 for instance in netlist.instances if instance.cell != "assign")
        print(f"{arguments.netlist}: {cells} cells")
        if arguments.shim:
            write_shim(netlist, models, arguments.shim)
        if not (arguments.report or arguments.header):
            return 0
        chains, problems = trace(netlist, models)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"SCAN CHAINS FAIL: {len(problems)} problems")
        return 1
    write_report(chains, arguments.report or "/dev/null", arguments.netlist)
    if arguments.header:
        write_header(chains, arguments.header, arguments.netlist)
    lengths = [chain.flops for chain in chains]
    flops = sum(lengths)
    print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {flops} scan flops in all, "
          f"{sum(chain.latches for chain in chains)} lockup latches")
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
