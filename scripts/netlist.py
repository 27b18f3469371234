# Structural Verilog reader

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[\[\](){}.,;:=])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []
        self._root = None
        self._loads = None

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def net(self, name):
        """The representative name of a net, after the assigns"""
        if self._root is None:
            self._build()
        while self._root.get(name, name) != name:
            name = self._root[name]
        return name

    def loads(self, net):
        if self._loads is None:
            self._build()
        return self._loads.get(self.net(net), [])

    def _build(self):
        self._root = {}
        for left, right in self.aliases:
            a, b = self._find(left), self._find(right)
            if a != b:
                self._root[a] = b
        self._loads = {}
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    self._loads.setdefault(self.net(bit), []).append((instance, pin, index))

    def _find(self, name):
        while self._root.get(name, name) != name:
            name = self._root[name]
        return name


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text: {gap.strip()[:60]!r}")
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if text[position:].strip():
        raise NetlistError(f"unparsed text at the end: {text[position:].strip()[:60]!r}")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, offset=0):
        if self.at + offset < len(self.items):
            return self.items[self.at + offset][1]
        return None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.at})")
        self.at += 1
        return value

    def statement_end(self):
        while self.take() != ";":
            pass


def read_range(reader):
    if reader.peek() != "[":
        return None, None
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def read_reference(reader, module):
    """A net, a bit of a bus, a constant or a concatenation, as a list of bit names"""
    first = reader.peek()
    if first == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(read_reference(reader, module))
            if reader.take() == "}":
                return bits
    name = reader.take()
    if re.match(r"\d", name):
        width = int(name.split("'")[0]) if "'" in name else 1
        return [None] * width
    if reader.peek() == "[":
        reader.take("[")
        index = reader.take()
        if reader.peek() == ":":
            raise NetlistError(f"part select of {name} is not read")
        reader.take("]")
        return [f"{name}[{index}]"]
    if name in module.ports and module.ports[name][1] is not None:
        return module.port_bits(name)
    return [name]


def read_netlist(path):
    """All modules of a netlist file, by name"""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.take())
        reader.statement_end()
        while reader.peek() != "endmodule":
            word = reader.take()
            if word in ("input", "output", "inout", "wire"):
                msb, lsb = read_range(reader)
                names = [reader.take()]
                while reader.take() == ",":
                    names.append(reader.take())
                if word != "wire":
                    for name in names:
                        module.ports[name] = (word, msb, lsb)
            elif word == "assign":
                left = read_reference(reader, module)
                reader.take("=")
                right = read_reference(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.aliases.extend((a, b) for a, b in zip(left, right) if a and b)
            else:
                cell = word
                name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = read_reference(reader, module) if reader.peek() != ")" else []
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(Instance(cell, name, pins))
        reader.take("endmodule")
        modules[module.name] = module
    return modules
