"""Flat gate-level netlists of the kit's cells: parsing and random-pattern simulation."""

import gzip
import random
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*|\d+'[bdh][0-9a-fA-F_]+|[(),;.{}]")


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Instances of the first module as {name: (cell, {pin: net})}, with the ports."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:text.index("endmodule")]
    instances = {}
    ports = {"input": [], "output": []}
    for statement in body.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in ("input", "output"):
            ports[tokens[0]].extend(strip_escape(t) for t in tokens[1:] if t not in ",")
            continue
        if tokens[0] in ("wire", "inout", "assign"):
            continue
        cell, name = tokens[0], strip_escape(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "." and index + 3 < len(tokens) and tokens[index + 2] == "(":
                pin = tokens[index + 1]
                if tokens[index + 3] == ")":
                    index += 4
                    continue
                pins[pin] = strip_escape(tokens[index + 3])
                index += 5
            else:
                index += 1
        instances[name] = (cell, pins)
    return instances, ports


LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIB_PIN = re.compile(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")


def read_liberty_functions(paths):
    """{cell: {"outputs": {pin: function}, "inputs": [pins], "sequential": bool}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in LIB_CELL.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            chunk = text[start:end]
            entry = {"outputs": {}, "inputs": [], "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", chunk))}
            for pin_match in LIB_PIN.finditer(chunk):
                pin = pin_match.group(1)
                depth, position = 1, pin_match.end()
                while depth and position < len(chunk):
                    depth += {"{": 1, "}": -1}.get(chunk[position], 0)
                    position += 1
                pin_text = chunk[pin_match.end():position]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_text)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_text)
                if direction and direction.group(1) == "output":
                    entry["outputs"][pin] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    entry["inputs"].append(pin)
            cells.setdefault(name, entry)
    return cells


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    # constants of the tie cells, as every pattern at once
    expression = re.sub(r"\b1\b", "M", re.sub(r"\b1'b1\b", "1", expression))
    expression = re.sub(r"\b(?!M\b)([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return compile(expression.strip(), "<liberty>", "eval")


class Simulator:
    """Random patterns through the combinational cells. Sequential outputs, macro outputs,
    ports and undriven nets are free inputs; a register's state is given by name."""

    def __init__(self, instances, cells, width=256, seed=1):
        self.instances = instances
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            outputs = cells.get(cell, {}).get("outputs", {})
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def combinational(self, name):
        cell = self.instances[name][0]
        entry = self.cells.get(cell)
        return entry is not None and not entry["sequential"] and all(entry["outputs"].values())

    def run(self, state=None):
        state = state or {}
        values = {}
        compiled = {}
        order = []
        pending = {}
        for name, (cell, pins) in self.instances.items():
            if self.combinational(name):
                inputs = [net for pin, net in pins.items() if pin in self.cells[cell]["inputs"]]
                pending[name] = sum(1 for net in inputs if net in self.drivers and self.combinational(self.drivers[net][0]))
        ready = [name for name, count in pending.items() if count == 0]
        while ready:
            name = ready.pop()
            order.append(name)
            cell, pins = self.instances[name]
            for pin, net in pins.items():
                if pin in self.cells[cell]["outputs"]:
                    for load, _ in self.loads.get(net, []):
                        if load in pending:
                            pending[load] -= 1
                            if pending[load] == 0:
                                ready.append(load)
        if len(order) != len(pending):
            raise RuntimeError(f"{len(pending) - len(order)} combinational cells lie on loops")

        def value(net):
            if net not in values:
                if net in state:
                    values[net] = state[net]
                else:
                    values[net] = self.random.getrandbits(self.width)
            return values[net]

        for net, (name, pin) in self.drivers.items():
            if not self.combinational(name) and net not in values:
                values[net] = state.get(net, self.random.getrandbits(self.width))
        for name in order:
            cell, pins = self.instances[name]
            entry = self.cells[cell]
            v = {pin: value(pins[pin]) if pin in pins else 0 for pin in entry["inputs"]}
            for pin, function in entry["outputs"].items():
                if pin not in pins:
                    continue
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                values[pins[pin]] = eval(compiled[key], {"M": self.mask}, {"v": v}) & self.mask
        return values
