# Flat Verilog netlist reader

import re
from collections import defaultdict

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r"|\{[^{}]*\})?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# Cells that pass their input on, and whether they invert it
REPEATERS = [("sg13g2_buf_", False), ("sg13g2_dlygate", False), ("sg13g2_inv_", True)]


def repeater(cell):
    # Give the input pin, output pin and inversion of a repeater cell, or None
    for prefix, inverts in REPEATERS:
        if cell.startswith(prefix):
            return ("A", "Y", True) if inverts else ("A", "X", False)
    return None


class NetlistError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


def pin_bits(pin, net):
    # Split a concatenation over the pin's bits, the first element being the highest bit
    if not net.startswith("{"):
        return [(pin, clean(net))]
    parts = [part.strip() for part in net[1:-1].split(",")]
    bits = []
    for index, part in enumerate(parts):
        if re.fullmatch(NAME, part):
            bits.append((f"{pin}[{len(parts) - 1 - index}]", clean(part)))
    return bits


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise NetlistError(f"{path} does not hold exactly one module")

        # Gather instances and the loads of each net
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell in KEYWORDS:
                continue
            connections = {}
            for pin, net in CONNECTION.findall(body):
                if net:
                    connections.update(pin_bits(pin, net))
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                self.loads[net].append((name, pin))
        if not self.cells:
            raise NetlistError(f"{path} holds no instance")

        # Find the nets that a repeater drives
        self.repeated = {}
        for name, cell in self.cells.items():
            kind = repeater(cell)
            if kind and kind[0] in self.pins[name] and kind[1] in self.pins[name]:
                self.repeated[self.pins[name][kind[1]]] = (self.pins[name][kind[0]], kind[2])

        # Keep each assign as an alias of its source
        self.aliases = defaultdict(list)
        for target, source in ASSIGN.findall(text):
            self.aliases[clean(source)].append(clean(target))

        # Collect the ports bit by bit
        self.buses = {}
        self.ports = set()
        for direction, high, low, name in PORT.findall(text):
            if high:
                self.buses[name] = (direction, int(high), int(low))
                step = 1 if int(high) >= int(low) else -1
                self.ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                self.ports.add(name)
