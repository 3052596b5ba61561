#!/usr/bin/env python3
"""Check that every scan_in bit of the top reaches only buffers and one scan flop SI pin,
and that no scan flop but a spare has its SI tied."""

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spares import is_spare  # noqa: E402

TOKEN = re.compile(
    r"""
    (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;.:=\#])
    """,
    re.S | re.X,
)

DIRECTIONS = {"input", "output", "inout"}
KEYWORDS = DIRECTIONS | {
    "always", "assign", "defparam", "endmodule", "function", "generate", "genvar",
    "initial", "integer", "localparam", "module", "parameter", "real", "reg",
    "specify", "supply0", "supply1", "task", "tri", "tri0", "tri1", "triand",
    "trior", "wand", "wire", "wor",
}

STANDARD_CELL = re.compile(r"[A-Za-z0-9]+_ASAP7_75t_[A-Z]+")


class NetlistError(Exception):
    pass


@dataclass
class Port:
    direction: str
    bits: list


@dataclass
class Instance:
    cell: str
    pins: dict


@dataclass
class Module:
    name: str
    path: str
    ports: dict = field(default_factory=dict)
    declared: dict = field(default_factory=dict)
    directions: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)
    parent: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)
    port_bits: dict = field(default_factory=dict)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def bits_of(self, name):
        span = self.declared[name]
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


@dataclass
class Reach:
    buffers: int = 0
    crossings: list = field(default_factory=list)
    scan_pins: list = field(default_factory=list)
    faults: list = field(default_factory=list)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        tokens.append((kind, match.group(), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot parse {text[position:position + 20]!r}")
    return tokens


def constant_width(text):
    size, _, _ = text.partition("'")
    if "'" not in text or not size:
        return None
    return int(size)


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            self.text = Path(path).read_text()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        self.tokens = tokenize(self.text, path)
        self.index = 0

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def error(self, message, position=None):
        if position is None:
            position = self.tokens[self.index][2] if self.index < len(self.tokens) else len(self.text)
        raise NetlistError(f"{self.path}:{self.line(position)}: {message}")

    def take(self):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def accept(self, value):
        if self.index < len(self.tokens) and self.tokens[self.index][1] == value:
            self.index += 1
            return True
        return False

    def expect(self, value):
        if not self.accept(value):
            found = self.tokens[self.index][1] if self.index < len(self.tokens) else "end of file"
            self.error(f"expected '{value}', found '{found}'")

    def identifier(self):
        kind, value, position = self.take()
        if kind == "escaped":
            return value[1:]
        if kind == "name" and value not in KEYWORDS:
            return value
        self.error(f"expected an identifier, found '{value}'", position)

    def integer(self):
        kind, value, position = self.take()
        if kind != "number" or not value.isdigit():
            self.error(f"expected an index, found '{value}'", position)
        return int(value)

    def span(self):
        if not self.accept("["):
            return None
        high = self.integer()
        self.expect(":")
        low = self.integer()
        self.expect("]")
        return high, low

    def parse(self):
        modules = {}
        while self.index < len(self.tokens):
            self.expect("module")
            module = self.parse_module()
            if module.name in modules:
                self.error(f"module {module.name} defined twice")
            modules[module.name] = module
        return modules

    def parse_module(self):
        module = Module(self.identifier(), self.path)
        header = []
        if self.accept("(") and not self.accept(")"):
            while True:
                header.append(self.identifier())
                if self.accept(")"):
                    break
                self.expect(",")
        self.expect(";")

        while True:
            kind, value, position = self.take()
            if kind == "name" and value == "endmodule":
                break
            if kind == "name" and value in DIRECTIONS:
                self.accept("wire")
                self.parse_declaration(module, value)
            elif kind == "name" and value == "wire":
                self.parse_declaration(module, None)
            elif kind == "name" and value == "assign":
                self.parse_assign(module)
            elif kind == "name" and value in KEYWORDS:
                self.error(f"unsupported construct '{value}'", position)
            elif kind in ("name", "escaped"):
                self.parse_instance(module, value.removeprefix("\\"))
            else:
                self.error(f"unexpected '{value}'", position)

        self.resolve(module, header)
        return module

    def parse_declaration(self, module, direction):
        span = self.span()
        while True:
            position = self.tokens[self.index][2] if self.index < len(self.tokens) else 0
            name = self.identifier()
            if module.declared.get(name, span) != span:
                self.error(f"{name} declared with two ranges", position)
            module.declared[name] = span
            if direction:
                if name in module.directions:
                    self.error(f"port {name} declared twice", position)
                module.directions[name] = direction
            if self.accept(";"):
                return
            self.expect(",")

    def parse_assign(self, module):
        while True:
            position = self.tokens[self.index][2] if self.index < len(self.tokens) else 0
            target = self.expression()
            self.expect("=")
            source = self.expression()
            module.assigns.append((target, source, position))
            if self.accept(";"):
                return
            self.expect(",")

    def parse_instance(self, module, cell):
        if self.accept("#"):
            self.error(f"parameters on an instance of {cell} are not supported")
        name = self.identifier()
        if name in module.instances:
            self.error(f"instance {name} defined twice")
        pins = {}
        self.expect("(")
        if not self.accept(")"):
            while True:
                if not self.accept("."):
                    self.error(f"instance {name} uses positional connections")
                pin = self.identifier()
                if pin in pins:
                    self.error(f"pin {pin} of {name} connected twice")
                self.expect("(")
                if self.accept(")"):
                    pins[pin] = []
                else:
                    pins[pin] = self.expression()
                    self.expect(")")
                if self.accept(")"):
                    break
                self.expect(",")
        self.expect(";")
        module.instances[name] = Instance(cell, pins)

    def expression(self):
        if self.accept("{"):
            items = []
            while True:
                items += self.expression()
                if self.accept("}"):
                    return items
                self.expect(",")
        kind, value, position = self.take()
        if kind == "number":
            width = constant_width(value)
            if width is None:
                self.error(f"unsized constant or replication '{value}'", position)
            return [("constant", width, None, position)]
        if kind == "escaped" or (kind == "name" and value not in KEYWORDS):
            select = None
            if self.accept("["):
                high = self.integer()
                low = self.integer() if self.accept(":") else high
                self.expect("]")
                select = (high, low)
            return [("net", value.removeprefix("\\"), select, position)]
        self.error(f"expected a net or a constant, found '{value}'", position)

    def bits(self, module, items):
        bits = []
        for kind, name, select, position in items:
            if kind == "constant":
                bits += [None] * name
                continue
            if name not in module.declared:
                self.error(f"net {name} is not declared", position)
            if select is None:
                bits += module.bits_of(name)
                continue
            whole = module.bits_of(name)
            high, low = select
            step = -1 if high >= low else 1
            for index in range(high, low + step, step):
                bit = f"{name}[{index}]"
                if bit not in whole:
                    self.error(f"{bit} is outside the declared range", position)
                bits.append(bit)
        return bits

    def resolve(self, module, header):
        for name in header:
            if name not in module.directions:
                self.error(f"port {name} of {module.name} has no direction")
            module.ports[name] = Port(module.directions[name], module.bits_of(name))
        for name in module.directions:
            if name not in module.ports:
                self.error(f"{name} of {module.name} has a direction but is not in the port list")

        # an escaped scalar named like a bus bit would merge two nets here, so refuse it
        for name, span in module.declared.items():
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            if span is None and match and module.declared.get(match[1]):
                if name in module.bits_of(match[1]):
                    self.error(f"escaped net {name} collides with a bit of bus {match[1]}")

        for target, source, position in module.assigns:
            left = self.bits(module, target)
            right = self.bits(module, source)
            if len(left) != len(right):
                self.error(f"assign of {len(right)} bits to {len(left)} bits", position)
            for sink, driver in zip(left, right):
                if sink is None:
                    self.error("assign to a constant", position)
                if driver is not None:
                    module.parent[module.find(sink)] = module.find(driver)

        for name, instance in module.instances.items():
            for pin, items in instance.pins.items():
                instance.pins[pin] = self.bits(module, items)
                for position, bit in enumerate(instance.pins[pin]):
                    if bit is not None:
                        module.loads.setdefault(module.find(bit), []).append((name, pin, position))
        for name, port in module.ports.items():
            for bit in port.bits:
                module.port_bits.setdefault(module.find(bit), []).append((name, bit))


class Tracer:
    def __init__(self, top, partitions, port):
        self.top = top
        self.partitions = partitions
        self.port = port

    def trace(self, bit):
        reach = Reach()
        self.follow(self.top, "", bit, ("port", bit), reach, set())
        return reach

    def follow(self, module, prefix, net, driver, reach, visited):
        group = module.find(net)
        if (prefix, group) in visited:
            reach.faults.append(f"loop through net {prefix}{group}")
            return
        visited.add((prefix, group))

        reached = 0
        for name, bit in module.port_bits.get(group, []):
            if ("port", bit) != driver:
                reached += 1
                reach.faults.append(f"{module.ports[name].direction} port {prefix}{bit}")
        for name, pin, position in module.loads.get(group, []):
            if (name, pin) != driver:
                reached += 1
                self.visit(module, prefix, name, pin, position, reach, visited)
        if reached == 0:
            reach.faults.append(f"net {prefix}{group} has no load")

    def visit(self, module, prefix, name, pin, position, reach, visited):
        instance = module.instances[name]
        cell = instance.cell
        where = f"{prefix}{name}"

        if cell in self.partitions:
            partition = self.partitions[cell]
            port = partition.ports.get(pin)
            if pin != self.port or port is None or port.direction != "input":
                reach.faults.append(f"{pin} of {where} ({cell})")
                return
            if len(instance.pins[pin]) != len(port.bits):
                reach.faults.append(f"{pin} of {where} is {len(instance.pins[pin])} bits, {cell} has {len(port.bits)}")
                return
            inner = port.bits[position]
            reach.crossings.append(f"{where}/{inner}")
            self.follow(partition, f"{where}/", inner, ("port", inner), reach, visited)
            return

        if not STANDARD_CELL.fullmatch(cell):
            reach.faults.append(f"{pin} of {where} ({cell}, neither a standard cell nor a given partition)")
            return
        if len(instance.pins[pin]) != 1:
            reach.faults.append(f"{pin} of {where} ({cell}) carries {len(instance.pins[pin])} bits")
            return
        if cell.startswith("BUF") and pin == "A":
            output = instance.pins.get("Y") or [None]
            if output[0] is None:
                reach.faults.append(f"buffer {where} has no output net")
                return
            reach.buffers += 1
            self.follow(module, prefix, output[0], (name, "Y"), reach, visited)
            return
        if cell.startswith("SDFH") and pin == "SI":
            if is_spare(name):
                reach.faults.append(f"SI of {where}, a spare")
                return
            reach.scan_pins.append(f"SI of {where}")
            return
        reach.faults.append(f"{pin} of {where} ({cell})")


def tied_scan_inputs(module):
    """Scan flops whose SI is open, a constant or a tie cell's output, so that no scan_in
    bit reaches them: the spares, and the names of any others."""
    ties = set()
    for instance in module.instances.values():
        pin = {"TIEHI": "H", "TIELO": "L"}.get(instance.cell[:5])
        for bit in instance.pins.get(pin, []):
            if bit is not None:
                ties.add(module.find(bit))
    spares = 0
    others = []
    for name, instance in module.instances.items():
        if not instance.cell.startswith("SDFH"):
            continue
        bits = instance.pins.get("SI") or [None]
        if bits[0] is not None and module.find(bits[0]) not in ties:
            continue
        if is_spare(name):
            spares += 1
        else:
            others.append(name)
    return spares, others


def split_binding(text):
    module, separator, path = text.partition("=")
    if not separator or not module or not path:
        raise NetlistError(f"expected MODULE=NETLIST, got '{text}'")
    return module, path


def load(binding, cache):
    name, path = split_binding(binding)
    if path not in cache:
        cache[path] = Parser(path).parse()
    if name not in cache[path]:
        raise NetlistError(f"{path} has no module {name}")
    return cache[path][name]


def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match[1]) if match else 0


def describe(bit, reach):
    count = reach.buffers
    summary = [f"{count} buffer{'' if count == 1 else 's'}"] + reach.crossings + reach.scan_pins
    problems = list(reach.faults)
    if len(reach.scan_pins) == 0:
        problems.append("no SI pin")
    elif len(reach.scan_pins) > 1:
        problems.append(f"{len(reach.scan_pins)} SI pins")
    if problems:
        return False, f"{bit}: FAIL, {'; '.join(problems)}; reached {', '.join(summary)}"
    return True, f"{bit}: {', '.join(summary)}"


def check(args):
    cache = {}
    top = load(args.top, cache)
    partitions = {}
    for binding in args.partition:
        name, _ = split_binding(binding)
        if name in partitions:
            raise NetlistError(f"partition {name} given twice")
        partitions[name] = load(binding, cache)

    port = top.ports.get(args.port)
    if port is None or port.direction != "input":
        raise NetlistError(f"{top.name} has no input port {args.port}")

    tracer = Tracer(top, partitions, args.port)
    failures = 0
    for bit in sorted(port.bits, key=bit_index):
        passed, line = describe(bit, tracer.trace(bit))
        print(line)
        failures += not passed

    # spare flops keep their scan input tied, and no other scan flop may
    unchained = 0
    for module in [top, *partitions.values()]:
        spares, others = tied_scan_inputs(module)
        if spares:
            print(f"{module.name}: {spares} spare flops with tied scan inputs left out")
        for name in others:
            print(f"{module.name}: FAIL, scan flop {name} has a tied or open SI and is not a spare")
        unchained += len(others)
    return failures, len(port.bits), unchained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, metavar="MODULE=NETLIST")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--port", default="scan_in")
    args = parser.parse_args()

    try:
        failures, total, unchained = check(args)
    except NetlistError as error:
        print(f"scan-in-reach: FAIL, {error}")
        return 1
    if failures or unchained:
        faults = [f"{failures} of {total} bits"] if failures else []
        faults += [f"{unchained} scan flops with a tied SI outside the spares"] if unchained else []
        print(f"scan-in-reach: FAIL, {'; '.join(faults)}")
        return 1
    print(f"scan-in-reach: PASS, {total} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
