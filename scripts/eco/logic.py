import random
import re
import subprocess

import liberty


class LogicError(Exception):
    pass


CONST0 = "1'b0"
CONST1 = "1'b1"


class Register:
    def __init__(self, name, cell, kind):
        self.name = name
        self.cell = cell
        self.kind = kind
        self.aspects = {}


class Model:
    """Nets of one flat netlist as functions of free variables."""

    def __init__(self, netlist, cells, constants=None):
        self.netlist = netlist
        self.cells = cells
        self.constants = dict(constants or {})
        self.parent = {}
        for left, right in netlist.aliases:
            self._union(left, right)
        self.nodes = {}
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.kind_of = {}
        self.inputs = []
        self.outputs = []
        self._build()
        self.order = self._topological_order()
        self.canonical = {}
        shapes = {}
        for net in self.order:
            self.canonical[net] = self._copy_source(net, shapes)

    def _copy_source(self, net, shapes):
        # buffers, inverter pairs and repeated gates carry the same function
        node = self.nodes[net]
        if node[0] != "gate":
            return net
        expression = node[1]
        if expression[0] == "var":
            return self.canonical[expression[1]]
        if expression[0] == "not" and expression[1][0] == "var":
            inner = self.nodes[self.canonical[expression[1][1]]]
            if inner[0] == "gate" and inner[1][0] == "not" and inner[1][1][0] == "var":
                return self.canonical[inner[1][1][1]]
        shape = _shape(expression, self.canonical)
        return shapes.setdefault(shape, net)

    # aliases from assign statements
    def _find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def _union(self, left, right):
        left, right = self._find(left), self._find(right)
        if left == right:
            return
        if right in (CONST0, CONST1) or (left not in (CONST0, CONST1) and right in self.netlist_port_bits()):
            left, right = right, left
        self.parent[right] = left

    def netlist_port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {bit for _, bits in self.netlist.ports.values() for bit in bits}
        return self._port_bits

    def net(self, name):
        return self._find(name)

    def _drive(self, net, node, source):
        if net in (CONST0, CONST1):
            raise LogicError(f"{source} drives a constant")
        if net in self.nodes:
            raise LogicError(f"net {net} has two drivers: {self.driver.get(net)} and {source}")
        self.nodes[net] = node
        self.driver[net] = source

    def _load(self, net, sink):
        self.loads.setdefault(net, []).append(sink)

    def _build(self):
        self.nodes[CONST0] = ("const", 0)
        self.nodes[CONST1] = ("const", 1)
        netlist = self.netlist
        for name in netlist.port_order:
            direction, bits = netlist.ports[name]
            for bit in bits:
                net = self.net(bit)
                if direction == "input":
                    self.inputs.append(bit)
                    if name in self.constants:
                        value = self.constants[name]
                        self._drive(net, ("const", value), ("port", bit))
                    else:
                        self._drive(net, ("free", ("in", bit)), ("port", bit))
                elif direction == "output":
                    self.outputs.append(bit)
                    self._load(net, ("port", bit))
                else:
                    raise LogicError(f"inout port {name} is not supported")
        for instance in netlist.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise LogicError(f"no Liberty cell {instance.cell} (instance {instance.name})")
            kind = cell.kind()
            self.kind_of[instance.name] = kind
            if kind == "passive":
                for pin, bits in instance.pins.items():
                    for bit in bits:
                        self._load(self.net(bit), (instance.name, pin))
                continue
            pin_net = {}
            for pin, bits in instance.pins.items():
                if pin not in cell.pins:
                    raise LogicError(f"{instance.name}: cell {cell.name} has no pin {pin}")
                direction = cell.pins[pin].direction
                for position, bit in enumerate(bits):
                    net = self.net(bit)
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    pin_net[label] = net
                    if direction == "input":
                        self._load(net, (instance.name, label))
            for pin in cell.inputs():
                if cell.pins[pin].width == 1 and pin not in pin_net:
                    pin_net[pin] = f"{instance.name}/@open_{pin}"
                    self._drive(pin_net[pin], ("free", ("open", instance.name, pin)), (instance.name, pin))
            state = f"{instance.name}/@IQ"
            if kind in ("register", "latch"):
                self._drive(state, ("free", ("state", instance.name)), (instance.name, "@IQ"))
            table = {"IQ": ("var", state), "IQN": ("not", ("var", state))}
            for pin in cell.outputs():
                bits = instance.pins.get(pin, [])
                if not bits:
                    continue
                function = cell.pins[pin].function
                for position, bit in enumerate(bits):
                    net = self.net(bit)
                    source = (instance.name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]")
                    if kind == "logic":
                        expression = liberty.substitute(function, {p: ("var", pin_net[p]) for p in pin_net})
                        self._drive(net, ("gate", expression), source)
                    elif kind in ("register", "latch") and function is not None:
                        self._drive(net, ("gate", liberty.substitute(function, table)), source)
                    elif kind == "clock_gate" or kind in ("register", "latch"):
                        self._drive(net, ("free", ("state", instance.name, pin)), source)
                    else:
                        self._drive(net, ("free", ("macro", instance.name) + source[1:]), source)
            if kind in ("register", "latch"):
                register = Register(instance.name, cell.name, kind)
                for aspect, expression in cell.sequential.items():
                    if aspect == "type":
                        continue
                    virtual = f"{instance.name}/@{aspect}"
                    self._drive(virtual, ("gate", liberty.substitute(
                        expression, {p: ("var", pin_net[p]) for p in pin_net})), (instance.name, "@" + aspect))
                    register.aspects[aspect] = virtual
                register.pins = {p: n for p, n in pin_net.items()}
                self.registers[instance.name] = register

    def netlist_pin_net(self, instance_name, pin):
        instance = self.netlist.instances.get(instance_name)
        if instance is None:
            return None
        if pin in instance.pins:
            bits = instance.pins[pin]
            return self.net(bits[0]) if len(bits) == 1 else None
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        if match and match.group(1) in instance.pins:
            bits = instance.pins[match.group(1)]
            index = int(match.group(2))
            if index < len(bits):
                return self.net(bits[len(bits) - 1 - index])
        return None

    def fanins(self, net):
        node = self.nodes.get(net)
        if node is None or node[0] != "gate":
            return []
        return liberty.variables(node[1])

    def _topological_order(self):
        order = []
        state = {}
        for root in list(self.nodes):
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    continue
                state[net] = 1
                stack.append((net, True))
                for fanin in self.fanins(net):
                    if fanin not in self.nodes:
                        self._drive(fanin, ("free", ("undriven", fanin)), ("undriven", fanin))
                    if state.get(fanin) == 1:
                        raise LogicError(f"combinational loop through {fanin}")
                    if state.get(fanin) != 2:
                        stack.append((fanin, False))
        return order

    def simulate(self, values_of, width):
        mask = (1 << width) - 1
        values = {}
        for net in self.order:
            node = self.nodes[net]
            if node[0] == "const":
                values[net] = mask if node[1] else 0
            elif node[0] == "free":
                values[net] = values_of(node[1])
            else:
                values[net] = liberty.evaluate(node[1], values, mask)
        return values

    def load_count(self, net):
        return len(self.loads.get(net, []))


def _shape(node, canonical):
    kind = node[0]
    if kind == "var":
        return canonical[node[1]]
    if kind == "const":
        return str(node[1])
    if kind == "not":
        return "!" + _shape(node[1], canonical)
    return kind + "(" + ",".join(sorted(_shape(term, canonical) for term in node[1])) + ")"


class Patterns:
    def __init__(self, width, seed=1):
        self.width = width
        self.random = random.Random(seed)
        self.values = {}

    def __call__(self, key):
        if key not in self.values:
            self.values[key] = self.random.getrandbits(self.width)
        return self.values[key]


class Solver:
    def __init__(self, timeout_ms=20000, command=("z3", "-in", "-smt2")):
        try:
            self.process = subprocess.Popen(list(command), stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            stderr=subprocess.STDOUT, text=True, bufsize=1)
        except OSError as error:
            raise LogicError(f"cannot start the SMT solver {command[0]}: {error}")
        self.send(f"(set-option :timeout {timeout_ms})\n")
        self.calls = 0

    def send(self, text):
        self.process.stdin.write(text)
        self.process.stdin.flush()

    def check(self, text):
        self.calls += 1
        self.send("(push 1)\n" + text + "(check-sat)\n(pop 1)\n")
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat", "unknown"):
            raise LogicError(f"SMT solver answered {answer!r}")
        return answer

    def close(self):
        if self.process.poll() is None:
            self.process.stdin.close()
            self.process.wait(timeout=30)


class Prover:
    """Equal nets between a base and a new model, each equality proved."""

    def __init__(self, base, new, solver, node_limit=20000):
        self.models = {"b": base, "n": new}
        self.solver = solver
        self.node_limit = node_limit
        self.class_of = {"b": {}, "n": {}}
        self.free_ids = {}
        self.net_ids = {"b": {}, "n": {}}
        self.proofs = 0
        self.undecided = 0

    def _free_name(self, key):
        if key not in self.free_ids:
            self.free_ids[key] = len(self.free_ids)
        return f"v{self.free_ids[key]}"

    def _net_name(self, side, net):
        ids = self.net_ids[side]
        if net not in ids:
            ids[net] = len(ids)
        return f"{side}{ids[net]}"

    def _emit(self, side, root, lines, declared, use_cuts, count, names=None):
        model = self.models[side]
        classes = self.class_of[side]
        names = {} if names is None else names

        def leaf(net):
            if use_cuts and net != root and model.canonical[net] in classes:
                cut = classes[model.canonical[net]]
                if cut in ("0", "1"):
                    return "true" if cut == "1" else "false"
                name = f"c{cut}"
                if name not in declared:
                    declared.add(name)
                    lines.append(f"(declare-const {name} Bool)")
                return name
            node = model.nodes[net]
            if node[0] == "const":
                return "true" if node[1] else "false"
            if node[0] == "free":
                name = self._free_name(node[1])
                if name not in declared:
                    declared.add(name)
                    lines.append(f"(declare-const {name} Bool)")
                return name
            return None

        stack = [(root, False)]
        while stack:
            net, ready = stack.pop()
            if net in names:
                continue
            term = leaf(net)
            if term is not None:
                names[net] = term
                continue
            fanins = model.fanins(net)
            if not ready:
                stack.append((net, True))
                stack.extend((fanin, False) for fanin in fanins if fanin not in names)
                continue
            count[0] += 1
            if count[0] > self.node_limit:
                return None
            name = self._net_name(side, net)
            expression = liberty.smt_text(model.nodes[net][1], lambda variable: names[variable])
            lines.append(f"(declare-const {name} Bool)")
            lines.append(f"(assert (= {name} {expression}))")
            names[net] = name
        return names[root]

    def miter(self, base_net, new_net, use_cuts=True):
        lines = []
        declared = set()
        count = [0]
        if base_net in ("0", "1"):
            base_term = "true" if base_net == "1" else "false"
        else:
            base_term = self._emit("b", base_net, lines, declared, use_cuts, count)
        new_term = self._emit("n", new_net, lines, declared, use_cuts, count)
        if base_term is None or new_term is None:
            return None
        lines.append(f"(assert (xor {base_term} {new_term}))")
        return "\n".join(lines) + "\n"

    def prove(self, base_net, new_net, retry=True, retry_limit=None):
        """True only when the solver shows the two nets equal."""
        for use_cuts in ((True, False) if retry else (True,)):
            limit = self.node_limit
            if not use_cuts and retry_limit:
                self.node_limit = retry_limit
            try:
                text = self.miter(base_net, new_net, use_cuts)
            finally:
                self.node_limit = limit
            if text is None:
                self.undecided += 1
                continue
            self.proofs += 1
            answer = self.solver.check(text)
            if answer == "unsat":
                return True
            if answer == "unknown":
                self.undecided += 1
        return False

    def complement(self, first, second):
        """True only when the solver shows two new nets to be each other's inverse."""
        lines = []
        declared = set()
        count = [0]
        names = {}
        terms = [self._emit("n", net, lines, declared, False, count, names) for net in (first, second)]
        if None in terms:
            self.undecided += 1
            return False
        lines.append(f"(assert (= {terms[0]} {terms[1]}))")
        self.proofs += 1
        return self.solver.check("\n".join(lines) + "\n") == "unsat"

    def join(self, base_net, new_net):
        base_classes = self.class_of["b"]
        new_net = self.models["n"].canonical[new_net]
        if base_net in ("0", "1"):
            cut = base_net
        else:
            base_net = self.models["b"].canonical[base_net]
            if base_net in base_classes:
                cut = base_classes[base_net]
            else:
                cut = f"k{len(base_classes)}"
                base_classes[base_net] = cut
        self.class_of["n"].setdefault(new_net, cut)

    def is_cut(self, new_net):
        return self.models["n"].canonical[new_net] in self.class_of["n"]


def sweep(prover, width=2048, tries=3, seed=1, retry_limit=400):
    base, new = prover.models["b"], prover.models["n"]
    patterns = Patterns(width, seed)
    base_values = base.simulate(patterns, width)
    new_values = new.simulate(patterns, width)
    mask = (1 << width) - 1
    by_signature = {}
    for net in base.order:
        if "/@" in net or net in (CONST0, CONST1):
            continue
        by_signature.setdefault(base_values[net], []).append(net)
    drivers = {}
    for net, source in base.driver.items():
        drivers[net] = base.netlist.instances[source[0]].cell if source[0] in base.netlist.instances else None
    equal = 0
    for net in new.order:
        if "/@" in net or net in (CONST0, CONST1) or prover.is_cut(net):
            continue
        signature = new_values[net]
        candidates = []
        if signature == 0:
            candidates.append("0")
        elif signature == mask:
            candidates.append("1")
        matches = by_signature.get(signature, [])
        if matches:
            new_source = new.driver.get(net, (None,))[0]
            new_cell = new.netlist.instances[new_source].cell if new_source in new.netlist.instances else None

            def rank(base_net):
                return (base_net != net, drivers.get(base_net) != new_cell, len(base_net))

            candidates.extend(sorted(matches, key=rank)[:tries])
        for candidate in candidates:
            if prover.prove(candidate, net, retry=True, retry_limit=retry_limit):
                prover.join(candidate, net)
                equal += 1
                break
    return base_values, new_values, equal


def equal_candidates(prover, base_values, new_values, new_net, limit=5000):
    """Every base net proved equal to a new net, buffered copies included."""
    base = prover.models["b"]
    signature = new_values[new_net]
    found = []
    for net in base.order:
        if "/@" in net or net in (CONST0, CONST1):
            continue
        if base_values[net] == signature:
            found.append(net)
    if len(found) > limit:
        raise LogicError(f"{new_net} matches {len(found)} base nets, more than {limit}")
    return [net for net in found if prover.prove(net, new_net)]
