import liberty
from logic import CONST1, LogicError


# register pin that carries each aspect of the next state
ASPECT_PIN = {"next_state": "D", "clocked_on": "CLK", "clear": "RESET_B"}


class Target:
    """A base pin (or a new spare flop pin) that takes a new net."""

    def __init__(self, kind, owner, pin, new_net):
        self.kind = kind
        self.owner = owner
        self.pin = pin
        self.new_net = new_net

    def label(self):
        return f"{self.owner}/{self.pin}" if self.pin else self.owner


class Patch:
    def __init__(self):
        self.changed = {}
        self.added = []
        self.removed = []
        self.outputs = []
        self.targets = []
        self.gates = []
        self.inputs = []
        self.constants = {}
        self.complements = {}


def aspect_pin(cell, aspect):
    expression = cell.sequential.get(aspect)
    if expression is None:
        return None
    if aspect == "next_state":
        names = liberty.variables(expression)
        return "D" if "D" in names else (names[0] if len(names) == 1 else None)
    names = liberty.variables(expression)
    return names[0] if len(names) == 1 else None


def compare(prover, log=None, node_limit=200000):
    base, new = prover.models["b"], prover.models["n"]
    patch = Patch()
    limit = prover.node_limit
    prover.node_limit = node_limit
    try:
        for name, register in new.registers.items():
            if register.kind != "register":
                raise LogicError(f"new netlist holds a latch {name}; only registers can be patched")
            old = base.registers.get(name)
            if old is None or old.kind != "register":
                patch.added.append(name)
                continue
            differing = []
            for aspect in ("next_state", "clocked_on", "clear", "preset"):
                new_virtual = register.aspects.get(aspect)
                base_virtual = old.aspects.get(aspect)
                if new_virtual is None and base_virtual is None:
                    continue
                if new_virtual is None or base_virtual is None:
                    differing.append(aspect)
                    continue
                if not prover.prove(base_virtual, new_virtual):
                    differing.append(aspect)
            if differing:
                patch.changed[name] = differing
        for name, register in base.registers.items():
            if register.kind == "register" and name not in new.registers:
                patch.removed.append(name)
        for bit in new.outputs:
            if bit not in base.outputs:
                raise LogicError(f"new output {bit} has no port in the base")
            if not prover.prove(base.net(bit), new.net(bit)):
                patch.outputs.append(bit)
    finally:
        prover.node_limit = limit
    if log:
        log(f"compare: {len(patch.changed)} changed, {len(patch.added)} added, {len(patch.removed)} removed "
            f"registers, {len(patch.outputs)} changed outputs")
    return patch


def extract(prover, patch):
    """Logic of the changed registers and outputs, cut at nets proved equal to base nets."""
    base, new = prover.models["b"], prover.models["n"]
    added = set(patch.added)
    for name, aspects in sorted(patch.changed.items()):
        cell = new.cells[new.netlist.instances[name].cell]
        for aspect in aspects:
            pin = aspect_pin(cell, aspect)
            base_cell = base.cells[base.netlist.instances[name].cell]
            base_pin = aspect_pin(base_cell, aspect)
            if pin is None or base_pin is None or pin not in new.registers[name].pins:
                raise LogicError(f"register {name}: {aspect} is not on a single pin")
            patch.targets.append(Target("pin", name, base_pin, new.registers[name].pins[pin]))
    for name in patch.added:
        register = new.registers[name]
        cell = new.cells[register.cell]
        for aspect in ("next_state", "clocked_on", "clear"):
            pin = aspect_pin(cell, aspect)
            if pin is None:
                if aspect == "clear":
                    patch.targets.append(Target("flop", name, "RESET_B", CONST1))
                    continue
                raise LogicError(f"added register {name} has no {aspect} pin")
            patch.targets.append(Target("flop", name, ASPECT_PIN[aspect], register.pins[pin]))
        if cell.sequential.get("preset") is not None:
            raise LogicError(f"added register {name} has a preset, which the spare flop lacks")
    for bit in patch.outputs:
        patch.targets.append(Target("port", bit, None, new.net(bit)))

    # cone of new logic behind the targets
    inside = []
    seen = set()
    inputs = []
    stack = [target.new_net for target in patch.targets]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        node = new.nodes[net]
        if node[0] == "const":
            patch.constants[net] = node[1]
            continue
        if prover.is_cut(net):
            cut = prover.class_of["n"][new.canonical[net]]
            if cut in ("0", "1"):
                patch.constants[net] = int(cut)
            else:
                inputs.append(net)
            continue
        if node[0] == "free":
            key = node[1]
            if key[0] == "state" and key[1] in added:
                continue
            raise LogicError(f"new logic reads {net} ({key[0]} {' '.join(map(str, key[1:]))}), "
                             "which has no equal net in the base")
        source = new.driver[net]
        if source[0] in added:
            inputs.append(net)
            continue
        inside.append(net)
        stack.extend(new.fanins(net))
    order = {net: index for index, net in enumerate(new.order)}
    patch.gates = sorted(inside, key=order.get)
    patch.inputs = sorted(inputs, key=order.get)
    return patch


def pair_complements(prover, patch, new_values, mask):
    """Patch inputs that are the inverse of another input are built from it with an inverter."""
    by_signature = {}
    targets = {target.new_net for target in patch.targets}
    for net in patch.inputs:
        if net in targets:
            continue
        partner = by_signature.get(~new_values[net] & mask)
        if partner is not None and prover.complement(partner, net):
            patch.complements[net] = partner
            continue
        by_signature.setdefault(new_values[net], net)
    patch.inputs = [net for net in patch.inputs if net not in patch.complements]
