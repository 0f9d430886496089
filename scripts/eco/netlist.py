import re


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, direction):
        bits = []
        for name in self.port_order:
            port_direction, port_bits = self.ports[name]
            if port_direction == direction:
                bits.extend(port_bits)
        return bits


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.S | re.X)


def tokenize(text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind in ("space", "comment"):
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, line))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        width = 32
        return ["1'b1" if (value >> i) & 1 else "1'b0" for i in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise NetlistError(f"constant with x or z: {text}")
    value = int(digits, base)
    return ["1'b1" if (value >> i) & 1 else "1'b0" for i in reversed(range(width))]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("netlist ends early")
        if value is not None and token[1] != value:
            raise NetlistError(f"line {token[2]}: expected {value!r}, found {token[1]!r}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"line {token[2]}: expected a name, found {token[1]!r}")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError(f"line {token[2]}: expected an integer, found {token[1]!r}")
        return int(token[1])

    def skip_statement(self):
        while self.take()[1] != ";":
            pass


def read(path, top=None):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error}")
    modules = parse(text)
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        used = {instance.cell for module in modules.values() for instance in module.instances.values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top module among {sorted(modules)}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top]


def parse(text):
    parser = Parser(tokenize(text))
    modules = {}
    while parser.peek()[0] is not None:
        token = parser.take()
        if token[1] == "module":
            module = parse_module(parser)
            modules[module.name] = module
        elif token[1] == "`":
            raise NetlistError(f"line {token[2]}: compiler directives are not read")
        else:
            raise NetlistError(f"line {token[2]}: expected module, found {token[1]!r}")
    return modules


def declared_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_module(parser):
    module = Netlist(parser.name())
    if parser.peek()[1] == "(":
        parser.take("(")
        while parser.peek()[1] != ")":
            token = parser.take()
            if token[1] in ("input", "output", "inout"):
                parse_declaration(parser, module, token[1], header=True)
                continue
            if token[0] == "name":
                module.port_order.append(token[1])
        parser.take(")")
    parser.take(";")
    while True:
        token = parser.take()
        word = token[1]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout"):
            parse_declaration(parser, module, word)
        elif word in ("wire", "tri", "supply0", "supply1"):
            parse_declaration(parser, module, word)
        elif word == "assign":
            while True:
                left = parse_expression(parser, module)
                parser.take("=")
                right = parse_expression(parser, module)
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                module.aliases.extend(zip(left, right))
                if parser.peek()[1] == ",":
                    parser.take(",")
                    continue
                parser.take(";")
                break
        elif word in ("parameter", "localparam", "defparam", "specify", "timescale"):
            parser.skip_statement()
        elif token[0] == "name":
            parse_instance(parser, module, word, token[2])
        else:
            raise NetlistError(f"line {token[2]}: unexpected {word!r} in module {module.name}")
    for name in module.port_order:
        if name not in module.ports:
            raise NetlistError(f"port {name} of {module.name} has no direction")
    return module


def parse_range(parser):
    if parser.peek()[1] != "[":
        return None, None
    parser.take("[")
    msb = parser.integer()
    parser.take(":")
    lsb = parser.integer()
    parser.take("]")
    return msb, lsb


def parse_declaration(parser, module, kind, header=False):
    while parser.peek()[1] in ("wire", "reg", "logic", "signed"):
        parser.take()
    msb, lsb = parse_range(parser)
    while True:
        name = parser.name()
        bits = declared_bits(name, msb, lsb)
        module.widths[name] = (msb, lsb)
        if kind in ("input", "output", "inout"):
            module.ports[name] = (kind, bits)
            if header:
                module.port_order.append(name)
        if kind == "supply0":
            module.aliases.extend((bit, "1'b0") for bit in bits)
        if kind == "supply1":
            module.aliases.extend((bit, "1'b1") for bit in bits)
        following = parser.peek()
        if header:
            if following[1] == "," and parser.peek(1)[0] == "name" and \
                    parser.peek(1)[1] not in ("input", "output", "inout"):
                parser.take(",")
                continue
            return
        if following[1] == ",":
            parser.take(",")
            continue
        parser.take(";")
        return


def parse_expression(parser, module):
    token = parser.peek()
    if token[1] == "{":
        parser.take("{")
        bits = []
        while True:
            if parser.peek()[0] == "number" and parser.peek(1)[1] == "{":
                count = parser.integer()
                inner = parse_expression(parser, module)
                bits.extend(inner * count)
            else:
                bits.extend(parse_expression(parser, module))
            if parser.peek()[1] == ",":
                parser.take(",")
                continue
            parser.take("}")
            return bits
    if token[0] == "number":
        parser.take()
        return constant_bits(token[1])
    name = parser.name()
    if parser.peek()[1] == "[":
        parser.take("[")
        msb = parser.integer()
        if parser.peek()[1] == ":":
            parser.take(":")
            lsb = parser.integer()
            parser.take("]")
            return declared_bits(name, msb, lsb)
        parser.take("]")
        return [f"{name}[{msb}]"]
    msb, lsb = module.widths.get(name, (None, None))
    return declared_bits(name, msb, lsb)


def parse_instance(parser, module, cell, line):
    if parser.peek()[1] == "#":
        parser.take("#")
        depth = 0
        while True:
            value = parser.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                break
    name = parser.name()
    instance = Instance(name, cell)
    parser.take("(")
    while parser.peek()[1] != ")":
        if parser.peek()[1] != ".":
            raise NetlistError(f"line {line}: instance {name} connects pins by position")
        parser.take(".")
        pin = parser.name()
        parser.take("(")
        bits = [] if parser.peek()[1] == ")" else parse_expression(parser, module)
        parser.take(")")
        instance.pins[pin] = bits
        if parser.peek()[1] == ",":
            parser.take(",")
    parser.take(")")
    parser.take(";")
    if name in module.instances:
        raise NetlistError(f"line {line}: instance {name} appears twice")
    module.instances[name] = instance
