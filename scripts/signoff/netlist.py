import re
from dataclasses import dataclass, field

from common import CheckError

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def tokens(text):
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"unparsed text in the netlist at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "directive"):
            if kind == "escaped":
                value = value[1:]
            result.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()
    return result


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return ("end", "", -1)
        return self.items[self.index]

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end" or (expected is not None and item[1] != expected):
            raise CheckError(f"netlist line {item[2]}: expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def name(self):
        kind, value, line = self.peek()
        if kind not in ("name", "escaped"):
            raise CheckError(f"netlist line {line}: expected a name, found {value!r}")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    # A connection or right-hand side, as a list of single-bit nets, most significant first.
    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.index += 1
            return [constant_bits(value, line)]
        net = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{net}[{high}]"]
        if net in module.widths:
            high, low = module.widths[net]
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        return [net]

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    raise CheckError("ANSI port lists are not read; the netlist writers give plain lists")
                module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.take()
                width = self.range() if self.peek()[1] == "[" else None
                while True:
                    net = self.name()
                    if width is not None:
                        module.widths[net] = width
                    if value in ("input", "output", "inout"):
                        module.directions[net] = value
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist line {line}: assignment of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                module.instances.append(self.instance(module))
            else:
                raise CheckError(f"netlist line {line}: unparsed statement at {value!r}")

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            raise CheckError(f"netlist line {self.peek()[2]}: parameters on cell {cell} are not read")
        instance = Instance(cell, self.name())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            instance.pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance


def constant_bits(value, line):
    if "'" not in value:
        return "1'b" + value
    width, digits = value.split("'")
    if width not in ("", "1") or digits[-1] not in "01xXzZ":
        raise CheckError(f"netlist line {line}: constant {value} wider than one bit")
    return "1'b" + digits[-1].lower()


def read(path, top=None):
    text = open(path, errors="replace").read()
    parser = Parser(text)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise CheckError(f"no module in {path}")
    if top is None:
        return modules
    if top not in modules:
        raise CheckError(f"no module {top} in {path}")
    return modules[top]
