"""Reads a flat gate-level netlist with the cells' Liberty functions and
evaluates any net's function over a few named input nets, for all of their
values at once."""

import re
from pathlib import Path

import numpy as np

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Library:
    """Output functions and pin directions of the cells in Liberty files."""

    def __init__(self, paths):
        self.functions = {}
        self.inputs = {}
        self.sequential = set()
        for path in paths:
            self._read(Path(path).read_text())

    def _read(self, text):
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = cell_match.group(1)
            body = self._group(text, cell_match.end() - 1)
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                self.sequential.add(name)
            functions = {}
            inputs = []
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = self._group(body, pin_match.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin_match.group(1))
                if direction and direction.group(1) == "output" and function:
                    functions[pin_match.group(1)] = function.group(1)
            self.functions[name] = functions
            self.inputs[name] = inputs

    @staticmethod
    def _group(text, open_brace):
        depth = 0
        for index in range(open_brace, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[open_brace + 1:index]
        raise ValueError("unbalanced braces in Liberty")

    def combinational(self, cell, pin):
        if cell in self.sequential or cell not in self.functions:
            return None
        function = self.functions[cell].get(pin)
        if function is None or "IQ" in function or "int_" in function:
            return None
        return function


class Netlist:
    """Instances and the driver of each net of one flat module."""

    def __init__(self, path, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.driver = {}
        text = Path(path).read_text()
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = net_name(name)
            connections = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    continue
                connections[pin] = net_name(net)
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, function in library.functions.get(cell, {}).items():
                if pin in connections:
                    self.driver[connections[pin]] = (name, pin)

    def function_of(self, net):
        """The driving cell's output function of a net, with its inputs as nets,
        or None where the net is a register, macro or port output."""
        if net not in self.driver:
            return None
        instance, pin = self.driver[net]
        cell = self.cells[instance]
        function = self.library.combinational(cell, pin)
        if function is None:
            return None
        return function, {name: self.pins[instance].get(name) for name in self.library.inputs[cell]}

    def evaluate(self, support, nets, overrides=None):
        """Values of the given nets for every combination of the support nets,
        as arrays of packed bits (support entry k is bit k of the combination;
        an entry may be a list of nets that carry the same value). A net that
        depends on anything outside the support gets None. Overrides give an
        instance pin another net ("pins") and new nets their driving gate
        ("driven", "gates"), as an edit would."""
        count = len(support)
        combinations = 1 << count
        index = np.arange(combinations, dtype=np.uint64)
        values = {}
        for bit, entry in enumerate(support):
            value = np.packbits(((index >> np.uint64(bit)) & np.uint64(1)).astype(np.uint8))
            for net in (entry if isinstance(entry, list) else [entry]):
                values[net] = value
        ones = np.full_like(next(iter(values.values())), 0xFF)
        overrides = overrides or {}

        def value(net, depth=0):
            if net in values:
                return values[net]
            if net in overrides.get("driven", {}):
                function, inputs = overrides["gates"][overrides["driven"][net][0]]
            else:
                described = self.function_of(net)
                if described is None or depth > 200:
                    values[net] = None
                    return None
                instance = self.driver[net][0]
                function = described[0]
                inputs = {pin: overrides.get("pins", {}).get((instance, pin), source)
                          for pin, source in described[1].items()}
            if function.strip() in ("0", "1"):
                values[net] = ones if function.strip() == "1" else ones ^ ones
                return values[net]
            arguments = {}
            for name, source in inputs.items():
                if name not in re.findall(r"\w+", function):
                    continue
                arguments[name] = value(source, depth + 1) if source else None
                if arguments[name] is None:
                    values[net] = None
                    return None
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            values[net] = eval(expression, {"__builtins__": {}}, arguments) & ones
            return values[net]

        return {net: value(net) for net in nets}

    def forward_cone(self, support, levels=40):
        """Combinational nets reached from the support within some levels."""
        if not hasattr(self, "_readers"):
            self._readers = {}
            for instance, pins in self.pins.items():
                for net in pins.values():
                    self._readers.setdefault(net, []).append(instance)
        frontier = set(support)
        cone = set()
        for _ in range(levels):
            reached = set()
            for net in frontier:
                for instance in self._readers.get(net, []):
                    cell = self.cells[instance]
                    for pin in self.library.functions.get(cell, {}):
                        output = self.pins[instance].get(pin)
                        if output and output not in cone and self.library.combinational(cell, pin):
                            reached.add(output)
            cone |= reached
            frontier = reached
            if not reached:
                break
        return cone

    def fan_in(self, nets, stop):
        """Every net in the combinational fan-in of the given nets, up to the stop nets."""
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop:
                continue
            described = self.function_of(net)
            if described is None:
                continue
            pending.extend(input_net for input_net in described[1].values() if input_net)
        return seen


def truth_table(support, function):
    """Packed values of a Python function of the support's bit values."""
    combinations = 1 << len(support)
    index = np.arange(combinations, dtype=np.uint64)
    bits = [((index >> np.uint64(k)) & np.uint64(1)).astype(np.int64) for k in range(len(support))]
    return np.packbits(function(bits).astype(np.uint8) & 1)
