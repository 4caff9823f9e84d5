#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
TIE_CELL = re.compile(r"^TIE(LO|HI)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.outputs = set()
        self.instances = {}
        self.driver = {}
        self.aliases = {}


def bits(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


# bits of one connection, MSB first, and the position after it
def parse_expression(tokens, position, ranges):
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, ranges)
            result += part
        return result, position + 1
    if re.match(r"\d+'", token):
        base = token.split("'")[1].lstrip("sS")[0].lower()
        width = int(token.split("'")[0])
        value = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
        number = int(value, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
    name = token[1:] if token.startswith("\\") else token
    escaped = token.startswith("\\")
    position += 1
    if not escaped and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    key = "\\" + name if escaped else name
    return (bits(name, ranges) if not escaped else [key]), position


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if tokens[position] not in "(,":
                        module.ports.append(tokens[position])
                    position += 1
            position += 2
            while tokens[position] != "endmodule":
                position = read_statement(module, tokens, position)
            modules[module.name] = module
    return modules


def read_statement(module, tokens, position):
    keyword = tokens[position]
    end = tokens.index(";", position)
    if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
        words = tokens[position + 1:end]
        if words and words[0] == "[":
            for word in words[5:]:
                if word != ",":
                    module.ranges[word] = (int(words[1]), int(words[3]))
            words = words[5:]
        if keyword == "output":
            module.outputs.update(word for word in words if word != ",")
        return end + 1
    if keyword == "assign":
        target, after = parse_expression(tokens, position + 1, module.ranges)
        source, _ = parse_expression(tokens, after + 1, module.ranges)
        for left, right in zip(target, source):
            module.aliases[left] = right
        return end + 1
    cell, name = keyword, tokens[position + 1]
    position += 2
    if name == "#":
        raise SystemExit(f"scan chains: parameterized instance of {cell} is not read")
    name = name.lstrip("\\")
    pins = {}
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ".":
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = parse_expression(tokens, position, module.ranges)
            position += 1
    module.instances[name] = (cell, pins)
    return tokens.index(";", position) + 1


def build_drivers(module):
    for name, (cell, pins) in module.instances.items():
        child = MODULES.get(cell)
        for pin, nets in pins.items():
            if child is not None:
                if pin in child.outputs:
                    for bit, net in zip(bits(pin, child.ranges), nets):
                        module.driver.setdefault(net, []).append((name, bit))
            elif pin in CELL_OUTPUTS:
                for net in nets:
                    module.driver.setdefault(net, []).append((name, pin))


def pin_net(module, instance, pin):
    cell, pins = module.instances[instance]
    base = pin.split("[")[0]
    nets = pins.get(base, [])
    if cell in MODULES:
        child_bits = bits(base, MODULES[cell].ranges)
        return nets[child_bits.index(pin)] if len(nets) == len(child_bits) else None
    return nets[0] if nets else None


MODULES = {}


# one scan output back to a scan input of the same module, through buffers,
# inverters, scan flops (SI to QN, which inverts) and partitions; gives the
# input bit, the flops in shift order, the inverters and what broke the trace
def trace(module_name, port_bit, cache):
    key = (module_name, port_bit)
    if key in cache:
        return cache[key]
    module = MODULES[module_name]
    inputs = {bit for port in module.ports for bit in bits(port, module.ranges)}
    net = port_bit
    flops = []
    inverters = 0
    finding = None
    seen = set()
    while True:
        while net in module.aliases:
            net = module.aliases[net]
        if net.startswith("scan_in[") and net in inputs:
            break
        if net in seen:
            finding = f"loop at {net}"
            break
        seen.add(net)
        drivers = module.driver.get(net, [])
        if len(drivers) != 1:
            finding = f"{net} has {len(drivers)} drivers"
            break
        instance, pin = drivers[0]
        cell = module.instances[instance][0]
        if cell in MODULES:
            start, inner, inner_inverters, inner_finding = trace(cell, pin, cache)
            flops = [f"{instance}/{flop}" for flop in inner] + flops
            inverters += inner_inverters
            if inner_finding:
                finding = f"{instance}: {inner_finding}"
                break
            net = pin_net(module, instance, start)
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops.insert(0, instance)
            net = pin_net(module, instance, "SI")
        elif BUFFER.match(cell):
            net = pin_net(module, instance, "A")
        elif INVERTER.match(cell):
            inverters += 1
            net = pin_net(module, instance, "A")
        else:
            finding = f"leaves the scan path at {instance}/{pin} ({cell})"
            break
        if net is None:
            finding = f"open input behind {instance} ({cell})"
            break
    start = net if finding is None else None
    cache[key] = (start, flops, inverters, finding)
    return cache[key]


# a spare flop whose D is still on a tie cell's output: untaken, and off the
# chains; a spare flop that a change has taken is a scan flop like any other
def untaken_spare(module, name):
    if not name.startswith("spare_"):
        return False
    net = pin_net(module, name, "D")
    while net in module.aliases:
        net = module.aliases[net]
    if net is None:
        return False
    drivers = [cell for cell, pins in module.instances.values()
               if TIE_CELL.match(cell) and any(net in nets for nets in pins.values())]
    return len(drivers) == 1


def scan_flops(module_name, prefix=""):
    module = MODULES[module_name]
    found = []
    spares = 0
    for name, (cell, _) in module.instances.items():
        if cell in MODULES:
            inner, inner_spares = scan_flops(cell, f"{prefix}{name}/")
            found += inner
            spares += inner_spares
        elif SCAN_FLOP.match(cell):
            if untaken_spare(module, name):
                spares += 1
            else:
                found.append(prefix + name)
    return found, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--include", required=True, help="chain table for the testbench")
    parser.add_argument("--table", required=True, help="chain table for the run record")
    parser.add_argument("--order", help="flops of every chain in shift order")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    MODULES.update(read_netlists(args.netlists))
    if args.top not in MODULES:
        raise SystemExit(f"scan chains: no module {args.top}")
    for module in MODULES.values():
        build_drivers(module)

    chains = len(bits("scan_out", MODULES[args.top].ranges))
    cache = {}
    results = [trace(args.top, f"scan_out[{c}]", cache) for c in range(chains)]

    findings = []
    placed = defaultdict(list)
    for chain, (start, flops, _, finding) in enumerate(results):
        if finding:
            findings.append(f"chain {chain}: {finding}")
        elif start != f"scan_in[{chain}]":
            findings.append(f"chain {chain}: starts at {start}")
        for flop in flops:
            placed[flop].append(chain)
    every, spares = scan_flops(args.top)
    missing = [flop for flop in every if flop not in placed]
    shared = [flop for flop, owners in placed.items() if len(owners) > 1]
    if missing:
        findings.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if shared:
        findings.append(f"{len(shared)} scan flops on two chains, first {shared[0]}")

    lengths = [len(flops) for _, flops, _, _ in results]
    inverts = [(len(flops) + inverters) % 2 for _, flops, inverters, _ in results]
    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        handle.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    with open(args.table, "w") as handle:
        handle.write("chain flops inverters inverts status\n")
        for chain, (start, flops, inverters, finding) in enumerate(results):
            status = "traced" if not finding and start == f"scan_in[{chain}]" else "broken"
            handle.write(f"{chain} {len(flops)} {inverters} {inverts[chain]} {status}\n")
        handle.write(f"# {len(every)} scan flops, {sum(lengths)} on chains, {spares} untaken spare flops off them\n")
        for finding in findings:
            handle.write(f"# {finding}\n")
    if args.order:
        with open(args.order, "w") as handle:
            for chain, (_, flops, _, _) in enumerate(results):
                for position, flop in enumerate(flops):
                    handle.write(f"{chain} {position} {flop}\n")

    print(f"scan chains: {chains} chains, {len(every)} scan flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{spares} untaken spare flops off the chains")
    for finding in findings:
        print(f"scan chains: {finding}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
