# ----------------------------------------------------------------------------
# netlist_reader.py : flat structural Verilog into instances and nets
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def pin_nets(self, instance, pin):
        return [self.net(name) for name in self.instances[instance][1].get(pin, [])]

    def pin_net(self, instance, pin):
        nets = self.pin_nets(instance, pin)
        return nets[0] if len(nets) == 1 else None

    def index(self):
        """Drivers and loads of every net, from pin names."""
        self.drivers = {}
        self.loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, names in pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                for name in names:
                    table.setdefault(self.net(name), []).append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(self.net(port), []).append((None, port))


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


def read(path):
    with open(path) as source:
        stream = list(tokens(source.read()))
    netlist = Netlist()
    widths = {}
    cursor = 0

    def peek():
        return stream[cursor][1] if cursor < len(stream) else None

    def take(expected=None):
        nonlocal cursor
        if cursor >= len(stream):
            raise ValueError("unexpected end of netlist")
        kind, value = stream[cursor]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} (token {cursor})")
        cursor += 1
        return value

    def range_of():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression():
        if peek() == "{":
            take("{")
            names = []
            while True:
                names.extend(expression())
                if take() == "}":
                    return names
        if peek() == ")":
            return []
        name = take()
        if peek() == "[":
            take("[")
            bit = take()
            if peek() == ":":
                raise ValueError(f"part-select of {name} is not handled")
            take("]")
            return [f"{name}[{bit}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while cursor < len(stream):
        word = take()
        if word == "module":
            netlist.module = take()
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            span = range_of() if peek() == "[" else None
            while True:
                name = take()
                if span:
                    widths[name] = span
                    high, low = span
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                if word != "wire":
                    for bit in bits:
                        netlist.ports[bit] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise ValueError(f"assign of unequal widths to {left}")
            for target, source in zip(left, right):
                if netlist.net(target) != netlist.net(source):
                    netlist.alias[netlist.net(target)] = netlist.net(source)
        elif word == "endmodule":
            break
        else:
            cell, instance = word, take()
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = (cell, pins)

    if netlist.module is None:
        raise ValueError(f"{path}: no module")
    netlist.index()
    return netlist
