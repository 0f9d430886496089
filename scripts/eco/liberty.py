import re


class LibertyError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.function = None
        self.width = 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = None
        self.clock_gate = False

    def inputs(self):
        return [p.name for p in self.pins.values() if p.direction == "input"]

    def outputs(self):
        return [p.name for p in self.pins.values() if p.direction == "output"]

    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return self.sequential["type"]
        outputs = self.outputs()
        if outputs and all(self.pins[o].function is not None for o in outputs):
            return "logic"
        if not outputs:
            return "passive"
        return "macro"


# expressions: ("var", name) ("const", 0|1) ("not", e) ("and", [e]) ("or", [e]) ("xor", [e])

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, const, char in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif const:
            tokens.append(("const", int(const)))
        elif char.strip():
            tokens.append(("op", char))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def starts_factor(token):
        return token is not None and (token[0] in ("name", "const") or token in (("op", "("), ("op", "!")))

    def parse_and():
        terms = [parse_unary()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                terms.append(parse_unary())
            elif starts_factor(token):
                terms.append(parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token is None:
            raise LibertyError(f"function ends early: {text!r}")
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses: {text!r}")
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise LibertyError(f"unexpected {token[1]!r} in {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if peek() is not None:
        raise LibertyError(f"trailing text in function {text!r}")
    return node


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] == "not":
        variables(node[1], found)
    elif node[0] in ("and", "or", "xor"):
        for term in node[1]:
            variables(term, found)
    return found


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    terms = [evaluate(term, values, mask) for term in node[1]]
    result = terms[0]
    for term in terms[1:]:
        if kind == "and":
            result &= term
        elif kind == "or":
            result |= term
        else:
            result ^= term
    return result


def smt_text(node, name_of):
    kind = node[0]
    if kind == "var":
        return name_of(node[1])
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_text(node[1], name_of)})"
    terms = [smt_text(term, name_of) for term in node[1]]
    if kind == "xor":
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result
    return f"({kind} {' '.join(terms)})"


def verilog_text(node, name_of):
    kind = node[0]
    if kind == "var":
        return name_of(node[1])
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_text(node[1], name_of)}"
    symbol = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + symbol.join(verilog_text(term, name_of) for term in node[1]) + ")"


def substitute(node, table):
    kind = node[0]
    if kind == "var":
        return table.get(node[1], node)
    if kind == "const":
        return node
    if kind == "not":
        return ("not", substitute(node[1], table))
    return (kind, [substitute(term, table) for term in node[1]])


# reader

STATEMENT = re.compile(
    r'(?P<open>[A-Za-z_][\w]*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>[A-Za-z_][\w]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|(?P<complex>[A-Za-z_][\w]*)\s*\((?:[^()]|"[^"]*")*\)\s*;'
    r'|(?P<comment>/\*.*?\*/)',
    re.S)


def read(paths, wanted=None):
    cells = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LibertyError(f"cannot read Liberty {path}: {error}")
        _read_one(text.replace("\\\n", " "), cells, wanted)
    return cells


def _read_one(text, cells, wanted):
    stack = []
    cell = pin = sequential = None
    bus_widths = {}
    current_type = None
    for match in STATEMENT.finditer(text):
        if match.group("open"):
            kind = match.group("open")
            name = match.group("args").strip().strip('"')
            stack.append(kind)
            if kind == "type" and len(stack) == 2:
                current_type = name
            elif kind == "cell" and len(stack) == 2:
                cell = Cell(name) if wanted is None or name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif cell is not None and "test_cell" not in stack:
                if kind in ("pin", "bus") and stack[-2] == "cell":
                    pin = Pin(name)
                    cell.pins[name] = pin
                elif kind in ("ff", "latch"):
                    sequential = {"type": "register" if kind == "ff" else "latch"}
                    cell.sequential = sequential
                elif kind == "statetable":
                    cell.sequential = cell.sequential or {"type": "latch"}
        elif match.group("close"):
            if not stack:
                raise LibertyError("unbalanced braces in Liberty")
            kind = stack.pop()
            if kind in ("pin", "bus") and stack and stack[-1] == "cell":
                pin = None
            elif kind in ("ff", "latch"):
                sequential = None
            elif kind == "cell" and len(stack) == 1:
                cell = None
        elif match.group("key"):
            key = match.group("key")
            value = match.group("value").strip().strip('"').strip()
            if stack and stack[-1] == "type" and key == "bit_width" and current_type:
                bus_widths[current_type] = int(value)
            if cell is None or "test_cell" in stack or not stack:
                continue
            if key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is not None and stack[-1] in ("pin", "bus"):
                if key == "direction":
                    pin.direction = value
                elif key == "function":
                    pin.function = parse_function(value)
                elif key == "bus_type":
                    pin.width = bus_widths.get(value) or 1
            elif sequential is not None and stack[-1] in ("ff", "latch"):
                if key in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable"):
                    sequential[key] = parse_function(value)
    if stack:
        raise LibertyError("Liberty ends inside a group")
