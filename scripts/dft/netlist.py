import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            result.append((kind, match.group()))
    if position != len(text):
        raise NetlistError(f"unparsed text at offset {position}: {text[position:position + 40]!r}")
    return result


def constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{b}" for b in bits]


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def kind(self):
        return self.items[self.index][0]

    def integer(self):
        if self.kind() != "number":
            raise NetlistError(f"expected a number, found {self.peek()!r}")
        return int(self.take())

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.integer()
        self.take(":")
        low = self.integer()
        self.take("]")
        return high, low


def range_bits(name, bits):
    if bits is None:
        return [name]
    high, low = bits
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        return range_bits(port, self.ranges.get(port))


def read_models(paths):
    modules = {}
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*((?:(?!\b(?:input|output|inout)\b)[^;()])*)")
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            module = Module(match.group(1))
            for item in declaration.finditer(match.group(2)):
                direction, high, low, names = item.groups()
                for port in re.findall(r"\w+", names):
                    module.ports[port] = direction
                    if high is not None:
                        module.ranges[port] = (int(high), int(low))
            modules[module.name] = module
    return modules


def parse_expression(parser, module):
    # bit nets, most significant first
    if parser.peek() == "{":
        parser.take("{")
        bits = []
        while True:
            bits += parse_expression(parser, module)
            if parser.peek() == ",":
                parser.take(",")
                continue
            parser.take("}")
            return bits
    kind = parser.kind()
    value = parser.take()
    if kind == "constant":
        return constant_bits(value)
    if kind == "escaped":
        name = value
    elif kind == "name":
        name = value
    else:
        raise NetlistError(f"unexpected {value!r} in {module.name}")
    if parser.peek() == "[":
        parser.take("[")
        high = parser.integer()
        if parser.peek() == ":":
            parser.take(":")
            low = parser.integer()
            parser.take("]")
            return range_bits(name, (high, low))
        parser.take("]")
        return [f"{name}[{high}]"]
    return module.port_bits(name) if name in module.ranges else [name]


def parse_module(parser):
    parser.take("module")
    module = Module(parser.take())
    if parser.peek() == "(":
        parser.take("(")
        while parser.take() != ")":
            pass
    parser.take(";")
    while True:
        word = parser.take()
        if word == "endmodule":
            return module
        if word in ("input", "output", "inout", "wire"):
            bits = parser.bit_range()
            while True:
                name = parser.take()
                if word != "wire":
                    module.ports[name] = word
                if bits is not None:
                    module.ranges[name] = bits
                if parser.take() == ";":
                    break
            continue
        if word == "assign":
            left = parse_expression(parser, module)
            parser.take("=")
            right = parse_expression(parser, module)
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += list(zip(left, right))
            continue
        if parser.items[parser.index - 1][0] not in ("name", "escaped"):
            raise NetlistError(f"unexpected {word!r} in {module.name}")
        cell = word
        instance = parser.take()
        parser.take("(")
        pins = {}
        while parser.peek() != ")":
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            pins[pin] = [] if parser.peek() == ")" else parse_expression(parser, module)
            parser.take(")")
            if parser.peek() == ",":
                parser.take(",")
        parser.take(")")
        parser.take(";")
        if instance in module.instances:
            raise NetlistError(f"instance {instance} appears twice in {module.name}")
        module.instances[instance] = (cell, pins)


def parse_file(path):
    with open(path) as handle:
        parser = Parser(tokens(handle.read()))
    modules = {}
    while parser.index < len(parser.items):
        word = parser.peek()
        if word == "module":
            module = parse_module(parser)
            modules[module.name] = module
        else:
            raise NetlistError(f"unexpected {word!r} outside a module in {path}")
    return modules


class Design:

    def __init__(self, module, models):
        self.module = module
        self.models = models
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.cell = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance, (cell, pins) in module.instances.items():
            model = models.get(cell)
            if model is None:
                raise NetlistError(f"no model for cell {cell} of {instance}")
            self.cell[instance] = cell
            bits = {}
            for pin, nets in pins.items():
                if pin not in model.ports:
                    raise NetlistError(f"{instance} ({cell}) has no pin {pin}")
                names = model.port_bits(pin)
                if nets and len(nets) != len(names):
                    raise NetlistError(f"{instance}.{pin}: {len(nets)} bits for {len(names)}")
                for name, net in zip(names, nets):
                    net = self.find(net)
                    bits[name] = net
                    if model.ports[pin] == "output":
                        self.drive(net, (instance, name))
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
            self.pins[instance] = bits

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def drive(self, net, source):
        if net.startswith("1'b"):
            raise NetlistError(f"{source[0]}.{source[1]} drives the constant {net}")
        previous = self.driver.get(net)
        if previous is not None and previous != source:
            raise NetlistError(f"net {net} has two drivers: {previous} and {source}")
        self.driver[net] = source

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    def source(self, net):
        if net.startswith("1'b"):
            return ("constant", net)
        return self.driver.get(net)
