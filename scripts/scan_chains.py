#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from each scan input to its scan output."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_75t_(R|L|SL)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.loads = defaultdict(list)


class ChainError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.items = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0

    def __iter__(self):
        return self

    def __next__(self):
        if self.position >= len(self.items):
            raise StopIteration
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        if self.position >= len(self.items):
            raise StopIteration
        return self.items[self.position]


def read_range(stream):
    """Reads '[msb:lsb]' after '[' and returns the next token and the bit list."""
    msb = int(next(stream))
    if next(stream) != ":":
        raise ChainError("a range is not of the form [msb:lsb]")
    lsb = int(next(stream))
    next(stream)
    step = -1 if msb >= lsb else 1
    return next(stream), list(range(msb, lsb + step, step))


def read_netlist(paths):
    modules = {}
    for path in paths:
        stream = Tokens(path)
        for token in stream:
            if token == "module":
                module = read_module(stream, next(stream))
                modules[module.name] = module
    return modules


def read_module(stream, name):
    module = Module(name)
    token = next(stream)
    if token == "(":
        while token != ")":
            token = next(stream)
            if token not in (",", ")"):
                module.ports.append(token)
        next(stream)
    token = next(stream)
    while token != "endmodule":
        if token in ("input", "output", "inout", "wire"):
            kind = token
            token = next(stream)
            bits = None
            if token == "[":
                token, bits = read_range(stream)
            while token != ";":
                if token != ",":
                    if kind != "wire":
                        module.directions[token] = kind
                    if bits is not None:
                        module.widths[token] = bits
                token = next(stream)
        elif token == "assign":
            target = read_net(stream, next(stream), module)
            if next(stream) != "=":
                raise ChainError(f"{name}: an assign without '='")
            source = read_net(stream, next(stream), module)
            next(stream)
            for target_bit, source_bit in zip(target, source):
                module.instances.append(("assign", f"assign {target_bit}", {"A": [source_bit], "Y": [target_bit]}))
        else:
            cell = token
            instance = next(stream)
            if instance == "#":
                raise ChainError(f"{name}: parameters on an instance of {cell}")
            next(stream)
            pins = {}
            token = next(stream)
            while token != ")":
                if token == ".":
                    pin = next(stream)
                    next(stream)
                    token = next(stream)
                    if token == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = read_net(stream, token, module)
                        next(stream)
                token = next(stream)
            next(stream)
            module.instances.append((cell, instance, pins))
        token = next(stream)
    return module


def read_net(stream, token, module):
    """Reads one connection (a net, a bit, a constant or a concatenation), MSB first."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                bits.extend(read_net(stream, token, module))
            token = next(stream)
        return bits
    if re.match(r"\d+'", token):
        return [f"const:{token}"]
    if stream.peek() == "[":
        next(stream)
        index = next(stream)
        close = next(stream)
        if close != "]":
            raise ChainError(f"{module.name}: a part select of {token} in a connection")
        return [f"{token}[{index}]"]
    if token in module.widths:
        return [f"{token}[{bit}]" for bit in module.widths[token]]
    return [token]


def link(modules):
    """The loads of each net: every input pin that it reaches."""
    for module in modules.values():
        for index, (cell, instance, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                if not output_pin(modules, cell, pin):
                    for position, bit in enumerate(bits):
                        module.loads[bit].append((index, pin, position))


def output_pin(modules, cell, pin):
    if cell in modules:
        return modules[cell].directions.get(pin) == "output"
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out")


def port_bits(module, port):
    if port in module.widths:
        return [f"{port}[{bit}]" for bit in module.widths[port]]
    return [port]


class Tracer:
    def __init__(self, modules, chains_in, chains_out):
        self.modules = modules
        self.chains_in = chains_in
        self.chains_out = chains_out
        self.memo = {}

    def next_stop(self, module, net):
        """From a net through buffers and inverters to the one scan input or scan output it reaches."""
        start = net
        stops = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith(f"{self.chains_out}[") and module.directions.get(self.chains_out) == "output":
                stops.append(("out", net, inversions))
            for index, pin, position in module.loads.get(net, []):
                cell, instance, pins = module.instances[index]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("flop", index, inversions))
                elif cell == "assign" or (BUFFER.match(cell) and pin == "A"):
                    frontier.append((pins["Y"][0], inversions))
                elif INVERTER.match(cell) and pin == "A":
                    frontier.append((pins["Y"][0], inversions + 1))
                elif cell in self.modules and pin == self.chains_in:
                    stops.append(("box", (index, position), inversions))
        if len(stops) != 1:
            where = ", ".join(self.describe(module, stop) for stop in stops) or "nothing"
            raise ChainError(f"{module.name}: net {start} leads to {where}")
        return stops[0]

    def describe(self, module, stop):
        kind, what, _ = stop
        if kind == "flop":
            return module.instances[what][1]
        if kind == "box":
            return f"{module.instances[what[0]][1]}/{self.chains_in}"
        return what

    def walk(self, module_name, start):
        """Walks one chain of a module from its scan input bit; returns flops, inversions, end and names."""
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        flops = 0
        inversions = 0
        first = last = None
        net = start
        visited = set()
        while True:
            kind, what, path_inversions = self.next_stop(module, net)
            inversions += path_inversions
            if kind == "out":
                result = (flops, inversions, what, first, last)
                self.memo[key] = result
                return result
            if kind == "flop":
                if what in visited:
                    raise ChainError(f"{module_name}: the chain from {start} loops at {module.instances[what][1]}")
                visited.add(what)
                cell, instance, pins = module.instances[what]
                flops += 1
                inversions += 1
                first = first or instance
                last = instance
                if not pins.get("QN"):
                    raise ChainError(f"{module_name}: {instance} drives nothing from QN")
                net = pins["QN"][0]
            else:
                index, position = what
                cell, instance, pins = module.instances[index]
                inner = self.modules[cell]
                inner_start = port_bits(inner, self.chains_in)[position]
                inner_flops, inner_inversions, inner_end, inner_first, inner_last = self.walk(cell, inner_start)
                flops += inner_flops
                inversions += inner_inversions
                first = first or f"{instance}/{inner_first}"
                last = f"{instance}/{inner_last}"
                inner_outputs = port_bits(inner, self.chains_out)
                out_bits = pins.get(self.chains_out, [])
                if len(out_bits) != len(inner_outputs):
                    raise ChainError(f"{module_name}: {instance}/{self.chains_out} is not fully connected")
                net = out_bits[inner_outputs.index(inner_end)]


def scan_enable_reach(module, enable):
    """Scan flops whose SE is reached from the enable port with even inversions."""
    reached = set()
    frontier = [(enable, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if (net, inversions % 2) in seen:
            continue
        seen.add((net, inversions % 2))
        for index, pin, position in module.loads.get(net, []):
            cell, instance, pins = module.instances[index]
            if SCAN_FLOP.match(cell) and pin == "SE" and inversions % 2 == 0:
                reached.add(index)
            elif cell == "assign" or (BUFFER.match(cell) and pin == "A"):
                frontier.append((pins["Y"][0], inversions))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((pins["Y"][0], inversions + 1))
    return reached


def count_flops(modules, name):
    module = modules[name]
    scan = plain = 0
    for cell, instance, pins in module.instances:
        if SCAN_FLOP.match(cell):
            scan += 1
        elif PLAIN_FLOP.match(cell):
            plain += 1
        elif cell in modules:
            inner_scan, inner_plain = count_flops(modules, cell)
            scan += inner_scan
            plain += inner_plain
    return scan, plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--table", required=True, help="chain table (tsv)")
    parser.add_argument("--plusargs", required=True, help="lengths and inversions for the shift bench")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlists)
    except StopIteration:
        sys.exit("scan_chains: the netlist could not be read: it ends inside a module")
    except (ChainError, ValueError) as error:
        sys.exit(f"scan_chains: the netlist could not be read: {error}")
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top}")
    link(modules)
    top = modules[args.top]
    width = len(port_bits(top, args.scan_in))
    if width != args.chains or len(port_bits(top, args.scan_out)) != args.chains:
        sys.exit(f"scan_chains: {args.top} has {width} scan inputs, not {args.chains}")

    tracer = Tracer(modules, args.scan_in, args.scan_out)
    errors = []
    rows = []
    for chain in range(args.chains):
        try:
            flops, inversions, end, first, last = tracer.walk(args.top, f"{args.scan_in}[{chain}]")
        except ChainError as error:
            errors.append(f"chain {chain}: {error}")
            continue
        if end != f"{args.scan_out}[{chain}]":
            errors.append(f"chain {chain}: ends at {end}")
            continue
        if flops == 0:
            errors.append(f"chain {chain}: holds no scan flop")
            continue
        rows.append((chain, flops, inversions % 2, first, last))

    scan, plain = count_flops(modules, args.top)
    on_chains = sum(row[1] for row in rows)
    if plain:
        errors.append(f"{plain} flops are not scan flops")
    if not errors and on_chains != scan:
        errors.append(f"{scan - on_chains} of {scan} scan flops are on no chain")

    boxes = {cell for cell, _, _ in top.instances if cell in modules}
    for name in [args.top, *sorted(boxes)]:
        module = modules[name]
        flops = {index for index, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)}
        missed = flops - scan_enable_reach(module, args.scan_enable)
        if missed:
            example = module.instances[min(missed)][1]
            errors.append(f"{name}: {len(missed)} scan flops do not take {args.scan_enable} at SE, such as {example}")

    with open(args.table, "w") as table:
        table.write("chain\tflops\tinverting\tfirst\tlast\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    with open(args.plusargs, "w") as plusargs:
        for chain, flops, inverting, _, _ in rows:
            plusargs.write(f"+length{chain}={flops} +inverting{chain}={inverting}\n")

    lengths = [row[1] for row in rows]
    if lengths:
        print(f"scan_chains: {len(rows)} chains, {on_chains} of {scan} scan flops, lengths {min(lengths)} to {max(lengths)}")
    for error in errors:
        print(f"scan_chains: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
