#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FALLING = re.compile(r"^SDFL")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
SCAN_PORTS = ("clk", "scan_en", "test_mode", "scan_in", "scan_out")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parent = {}

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def alias(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[second] = first

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise TraceError(f"expected '{value}' but found '{item[1]}' at token {self.position}")
        self.position += 1
        return item[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            name = self.take()
            if self.peek()[1] != "[":
                return module.bits(name)
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        raise TraceError(f"unparsed expression at '{value}'")

    def declaration(self, module, kind):
        self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise TraceError(f"parameterised instance of {cell}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take())
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    item = self.take()
                    if item != ",":
                        module.port_order.append(item)
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                kind, value = self.peek()
                if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                    self.declaration(module, value)
                elif value == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                    for target, source in zip(left, right):
                        module.alias(source, target)
                elif kind == "id":
                    self.take()
                    self.instance(module, value)
                else:
                    raise TraceError(f"{module.name}: unparsed statement at '{value}'")
            self.take("endmodule")
            found[module.name] = module
        return found


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.results = {}

    def index(self, module):
        sinks = {}
        outputs = {}
        for number, (cell, _name, pins) in enumerate(module.instances):
            if SCAN_FLOP.match(cell):
                wanted = {"SI": "flop"}
            elif PASS_CELL.match(cell):
                wanted = {"A": "pass"}
            elif cell in self.modules:
                wanted = {"scan_in": "block"}
            else:
                continue
            for pin, kind in wanted.items():
                bits = pins.get(pin, [])
                for position, bit in enumerate(reversed(bits)):
                    sinks.setdefault(module.root(bit), []).append((kind, number, position))
        for position, bit in enumerate(reversed(module.bits("scan_out"))):
            outputs[module.root(bit)] = position
        return sinks, outputs

    def net_of(self, module, number, pin, position=0):
        bits = module.instances[number][2].get(pin, [])
        if position >= len(bits):
            return None
        return module.root(list(reversed(bits))[position])

    def targets(self, module, sinks, outputs, net, parity, seen):
        found = []
        if net in outputs:
            found.append(("out", outputs[net], parity))
        for kind, number, position in sinks.get(net, []):
            if kind == "pass":
                if number in seen:
                    continue
                seen.add(number)
                following = self.net_of(module, number, "Y")
                if following is not None:
                    invert = 1 if INVERTING.match(module.instances[number][0]) else 0
                    found.extend(self.targets(module, sinks, outputs, following, parity ^ invert, seen))
            else:
                found.append((kind, (number, position), parity))
        return found

    def describe(self, module, target):
        kind, where, _parity = target
        if kind == "out":
            return f"scan_out[{where}]"
        number, position = where
        name = module.instances[number][1]
        return f"{name}.scan_in[{position}]" if kind == "block" else name

    def trace(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        for port in SCAN_PORTS:
            if port not in module.ports:
                raise TraceError(f"{name} has no {port} port")
        sinks, outputs = self.index(module)

        # Follow each chain from its scan_in bit
        # A net may pass through buffers and inverters on the way, and must reach exactly one scan input.
        # A negative-edge flop right after a positive-edge flop loads that flop's new value half a cycle later, so
        # it adds no shift cycle. Every other flop adds one. scan_in changes between a falling and a rising edge,
        # which for the first flop counts as a falling-edge source.
        inputs = list(reversed(module.bits("scan_in")))
        chains = []
        used_flops = set()
        used_blocks = set()
        for chain, start in enumerate(inputs):
            net = module.root(start)
            parity = 0
            flops = 0
            cycles = 0
            edge = "fall"
            first_edge = None
            segments = []
            last = f"scan_in[{chain}]"
            first_flop = None
            last_flop = None
            while True:
                found = self.targets(module, sinks, outputs, net, 0, set())
                if not found:
                    raise TraceError(f"{name} chain {chain} is broken after {last}: its net reaches no scan input")
                if len(found) > 1:
                    places = ", ".join(self.describe(module, item) for item in found[:4])
                    raise TraceError(f"{name} chain {chain} forks after {last} into {places}")
                kind, where, step_parity = found[0]
                parity ^= step_parity
                if kind == "out":
                    if where != chain:
                        raise TraceError(f"{name} chain {chain} ends on scan_out[{where}]")
                    break
                number, position = where
                instance_name = module.instances[number][1]
                if kind == "flop":
                    if number in used_flops:
                        raise TraceError(f"{name} chain {chain} meets {instance_name} a second time")
                    used_flops.add(number)
                    flops += 1
                    falling = bool(FALLING.match(module.instances[number][0]))
                    if not (falling and edge == "rise"):
                        cycles += 1
                    edge = "fall" if falling else "rise"
                    first_edge = first_edge or edge
                    if not segments or segments[-1][0] != name:
                        segments.append([name, 0])
                    segments[-1][1] += 1
                    first_flop = first_flop or instance_name
                    last_flop = instance_name
                    output = "QN" if "QN" in module.instances[number][2] else "Q"
                    parity ^= 1 if output == "QN" else 0
                    net = self.net_of(module, number, output)
                    if net is None:
                        raise TraceError(f"{name} chain {chain} stops at {instance_name}, whose {output} is open")
                else:
                    # Step over a partition's own chain of the same number
                    if position != chain:
                        raise TraceError(f"{name} chain {chain} enters {instance_name} on scan_in[{position}]")
                    if (number, position) in used_blocks:
                        raise TraceError(f"{name} chain {chain} meets {instance_name} a second time")
                    used_blocks.add((number, position))
                    inner = self.trace(module.instances[number][0])[position]
                    flops += inner["flops"]
                    cycles += inner["cycles"]
                    if inner["first_edge"] == "fall" and edge == "rise":
                        cycles -= 1
                    edge = inner["last_edge"] or edge
                    first_edge = first_edge or inner["first_edge"]
                    parity ^= inner["polarity"]
                    segments.append([instance_name, inner["flops"]])
                    first_flop = first_flop or f"{instance_name}.{inner['first']}"
                    last_flop = f"{instance_name}.{inner['last']}"
                    net = self.net_of(module, number, "scan_out", position)
                    if net is None:
                        raise TraceError(f"{name} chain {chain} stops at {instance_name}.scan_out[{position}]")
                last = instance_name
            chains.append({"chain": chain, "flops": flops, "cycles": cycles, "polarity": parity,
                           "first": first_flop, "last": last_flop, "first_edge": first_edge,
                           "last_edge": edge if flops else None, "segments": segments})
            parts = ", ".join(f"{segment} {count}" for segment, count in segments)
            print(f"scan_trace: {name} chain {chain}: {flops} flops, {cycles} shift cycles, "
                  f"{'inverted' if parity else 'direct'}{f' ({parts})' if len(segments) > 1 else ''}", flush=True)

        # Check that every scan flop and every block chain was reached
        loose = [instance[1] for number, instance in enumerate(module.instances)
                 if SCAN_FLOP.match(instance[0]) and number not in used_flops]
        if loose:
            raise TraceError(f"{name} has {len(loose)} scan flops on no chain, for example {loose[0]}")
        for number, (cell, instance_name, _pins) in enumerate(module.instances):
            if cell in self.modules:
                for position in range(len(self.trace(cell))):
                    if (number, position) not in used_blocks:
                        raise TraceError(f"{name}: {instance_name} chain {position} is on no chain")
        plain = [instance[1] for instance in module.instances if PLAIN_STORAGE.match(instance[0])]
        if plain:
            raise TraceError(f"{name} has {len(plain)} registers without scan, for example {plain[0]}")
        self.results[name] = chains
        return chains


def dut_instance(module):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in SCAN_PORTS:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--args", required=True, help="plusargs file for the shift bench")
    parser.add_argument("--dut", required=True, help="DUT instance to include in the shift bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Read the netlists and trace
    try:
        modules = {}
        for path in options.netlists:
            print(f"scan_trace: reading {path}", flush=True)
            with open(path) as handle:
                modules.update(Parser(handle.read()).modules())
        if options.top not in modules:
            raise TraceError(f"no module {options.top} in the netlists")
        chains = Tracer(modules).trace(options.top)
    except (OSError, TraceError, ValueError) as error:
        print(f"scan_trace: FAIL ({error})")
        return 1

    # Write the chains and the DUT instance for the bench
    with open(options.json, "w") as handle:
        json.dump({"top": options.top, "chains": chains}, handle, indent=1)
    with open(options.args, "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for item in chains:
            handle.write(f"+length{item['chain']}={item['cycles']}\n+polarity{item['chain']}={item['polarity']}\n")
    with open(options.dut, "w") as handle:
        handle.write(dut_instance(modules[options.top]))
    print(f"scan_trace: {len(chains)} chains, {sum(item['flops'] for item in chains)} flops, "
          f"{sum(item['cycles'] for item in chains)} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
