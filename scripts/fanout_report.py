#!/usr/bin/env python3
"""Largest fanout of each kind of net in the final netlist, against the limit that keeps a load free on every net."""
import argparse
import json
import re
import sys
from collections import defaultdict

from check_floorplan import read_lef

LIMIT = 7
CLOCK_PORTS = ("clk", "apb_clk")
RESET_PORTS = ("rst_n", "apb_rst_n")
SCAN_ENABLE = "scan_en"
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
KINDS = ("data", "reset", "scan_enable", "clock_leaf", "clock_tree")
REQUIRED = ("data", "reset", "scan_enable", "clock_leaf")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    """One flat module: its port bits, and every cell with the net on each pin (None when left open)."""

    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("word", word))
            elif constant is not None:
                tokens.append(("const", constant))
            elif number is not None:
                tokens.append(("num", number))
            else:
                tokens.append(("mark", mark))
        self.parse(tokens)

    def parse(self, tokens):
        statement = []
        modules = 0
        for token in tokens:
            if token == ("word", "endmodule"):
                continue
            if token == ("mark", ";"):
                if statement and statement[0] == ("word", "module"):
                    modules += 1
                    if modules > 1:
                        raise ValueError("more than one module: the netlist is not flat")
                    self.name = statement[1][1]
                else:
                    self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            raise ValueError(f"unterminated statement near {' '.join(t[1] for t in statement[:6])}")
        if self.name is None:
            raise ValueError("no module")

    def statement(self, tokens):
        kind, head = tokens[0]
        if kind == "word" and head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            bits = None
            if rest[:1] == [("mark", "[")]:
                if len(rest) < 5 or rest[2] != ("mark", ":") or rest[4] != ("mark", "]"):
                    raise ValueError(f"unparsed range in {head} declaration")
                high, low = int(rest[1][1]), int(rest[3][1])
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[5:]
            for name in [t[1] for t in rest if t[0] in ("id", "word")]:
                if head != "wire":
                    for bit in ([f"{name}[{b}]" for b in bits] if bits is not None else [name]):
                        self.ports[bit] = head
            return
        if kind == "word" and head == "assign":
            if len(tokens) < 4 or ("mark", "=") not in tokens:
                raise ValueError("unparsed assign")
            split = tokens.index(("mark", "="))
            left, _ = self.expression(tokens[1:split])
            right, _ = self.expression(tokens[split + 1:])
            self.aliases[left] = right
            return
        if kind in ("id", "word") and len(tokens) >= 4 and tokens[1][0] in ("id", "word") and tokens[2] == ("mark", "("):
            master, inst = head, tokens[1][1]
            if tokens[-1] != ("mark", ")"):
                raise ValueError(f"unparsed instance {inst}")
            pins = {}
            body = tokens[3:-1]
            position = 0
            while position < len(body):
                if body[position] == ("mark", ","):
                    position += 1
                    continue
                if body[position] != ("mark", ".") or body[position + 2] != ("mark", "("):
                    raise ValueError(f"unparsed connection of {inst}")
                pin = body[position + 1][1]
                close = position + 3
                while body[close] != ("mark", ")"):
                    close += 1
                inside = body[position + 3:close]
                if inside[:1] == [("mark", "{")] and inside[-1:] == [("mark", "}")]:
                    # a bus pin of a macro, most significant bit first
                    parts = [[]]
                    for token in inside[1:-1]:
                        if token == ("mark", ","):
                            parts.append([])
                        else:
                            parts[-1].append(token)
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = self.expression(part)[0]
                else:
                    pins[pin] = self.expression(inside)[0] if inside else None
                position = close + 1
            self.cells[inst] = (master, pins)
            return
        raise ValueError(f"unparsed statement near {' '.join(t[1] for t in tokens[:6])}")

    @staticmethod
    def expression(tokens):
        if len(tokens) == 1 and tokens[0][0] in ("id", "word"):
            return tokens[0][1], False
        if len(tokens) == 1 and tokens[0][0] == "const":
            return tokens[0][1], True
        if len(tokens) == 4 and tokens[0][0] in ("id", "word") and tokens[1] == ("mark", "[") and tokens[3] == ("mark", "]"):
            return f"{tokens[0][1]}[{tokens[2][1]}]", False
        raise ValueError(f"unparsed connection {' '.join(t[1] for t in tokens)}")

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net


class Connectivity:
    """Drivers and loads of every net; a load is a cell's input pin or an output port."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_net = {}
        unknown = sorted({m for m, _ in netlist.cells.values()} - set(masters))
        if unknown:
            raise ValueError(f"no LEF for {', '.join(unknown[:5])}")
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.drivers[net].append(("PORT", port))
            else:
                self.loads[net].append(("PORT", port))
        for inst, (master, pins) in netlist.cells.items():
            directions = masters[master]["pins"]
            for pin, net in pins.items():
                if pin not in directions:
                    raise ValueError(f"{inst} ({master}) has no pin {pin}")
                if net is None:
                    continue
                net = netlist.resolve(net)
                self.pin_net[(inst, pin)] = net
                if directions[pin] == "OUTPUT":
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.netlist.cells[inst][0]

    def output(self, inst):
        master = self.master(inst)
        outputs = [p for p, d in self.masters[master]["pins"].items() if d == "OUTPUT"]
        return [self.pin_net[(inst, p)] for p in outputs if (inst, p) in self.pin_net]

    def forward(self, start, passes):
        """Nets reached from the start nets through the cells and pins that passes() accepts."""
        found = set()
        pending = [n for n in start if n]
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            for inst, pin in self.loads[net]:
                if inst != "PORT" and passes(self.master(inst), pin):
                    pending.extend(self.output(inst))
        return found


def repeater(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def clock_pin(master, pin):
    if pin == "CLK" and master.startswith("sg13g2_"):
        return True
    if pin in ("GATE", "GATE_N") and re.match(r"sg13g2_dl[hl]", master):
        return True
    return pin == "A_CLK" and master.startswith("RM_")


def classify(connectivity):
    """Kind of every net: constant, clock_leaf, clock_tree, reset, scan_enable or data."""
    netlist = connectivity.netlist
    nets = set(connectivity.drivers) | set(connectivity.loads)

    def port_nets(names):
        return [netlist.resolve(n) for n in names if n in netlist.ports]

    constant = set()
    for net in nets:
        drivers = connectivity.drivers[net]
        literal = re.match(r"\d*'[bB][01]$", net)
        if literal or (drivers and all(d[0] != "PORT" and connectivity.master(d[0]).startswith("sg13g2_tie") for d in drivers)):
            constant.add(net)
    leaves = {n for n in nets if any(i != "PORT" and clock_pin(connectivity.master(i), p) for i, p in connectivity.loads[n])}
    tree = connectivity.forward(port_nets(CLOCK_PORTS), lambda m, p: repeater(m) or (m in CLOCK_GATES and p == "CLK"))
    reset = connectivity.forward(port_nets(RESET_PORTS), lambda m, p: repeater(m) or (m.startswith("sg13g2_mux2") and p in ("A0", "A1")))
    scan_enable = connectivity.forward(port_nets([SCAN_ENABLE]), lambda m, p: repeater(m))
    kinds = {}
    for net in nets:
        if net in constant:
            kinds[net] = "constant"
        elif net in leaves:
            kinds[net] = "clock_leaf"
        elif net in tree:
            kinds[net] = "clock_tree"
        elif net in reset:
            kinds[net] = "reset"
        elif net in scan_enable:
            kinds[net] = "scan_enable"
        else:
            kinds[net] = "data"
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=LIMIT, help="most loads allowed on a net that is not constant")
    parser.add_argument("--taps", help="an ECO's change list, whose tapped nets may take the free load")
    args = parser.parse_args()

    try:
        connectivity = Connectivity(Netlist(args.netlist), read_lef(args.lef))
        kinds = classify(connectivity)
        taps = {tap["net"]: tap["loads_after"] for tap in json.load(open(args.taps))["taps"]} if args.taps else {}
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"CHECK {'inputs':24} FAIL  {error}")
        sys.exit(1)

    by_kind = defaultdict(list)
    for net, kind in kinds.items():
        by_kind[kind].append((len(connectivity.loads[net]), net))
    failed = 0
    over = []
    for kind in KINDS:
        fanouts = sorted(by_kind[kind], key=lambda f: (-f[0], f[1]))
        heavy = [f for f in fanouts if f[0] > args.limit + (f[1] in taps)]
        over.extend((kind, loads, net) for loads, net in heavy)
        if not fanouts:
            passed = kind not in REQUIRED
            detail = "no nets" + (" found, so the netlist is not understood" if not passed else "")
        else:
            passed = not heavy
            detail = f"{len(fanouts)} nets, largest {fanouts[0][0]} loads on {fanouts[0][1]}"
            if heavy:
                detail += f"; {len(heavy)} with {args.limit + 1} or more"
        failed += not passed
        print(f"CHECK {'fanout_' + kind:24} {'PASS' if passed else 'FAIL'}  {detail}")
    for kind, loads, net in over:
        print(f"  over      {kind:12} {loads:5}  {net}")

    # each tapped net with the loads that the change list gives it
    if args.taps:
        faults = [net for net in taps if net not in kinds or len(connectivity.loads[net]) != taps[net]]
        failed += bool(faults) or not taps
        print(f"CHECK {'fanout_taps':24} {'FAIL' if faults or not taps else 'PASS'}  {len(taps)} tapped nets"
              + (f", {len(faults)} not as the change list gives them" if faults else ", loads as the change list gives them"))
        for net, expected in sorted(taps.items()):
            found = f"{kinds[net]:12} {len(connectivity.loads[net]):5}" if net in kinds else f"{'absent':12} {'-':>5}"
            print(f"  tap       {found}  {net} (change list {expected})")

    constants = sorted(by_kind["constant"], key=lambda f: (-f[0], f[1]))
    exempt = [f for f in constants if f[0] > args.limit]
    print(f"constant nets, exempt: {len(constants)}, {len(exempt)} with {args.limit + 1} or more loads"
          + (f", largest {constants[0][0]} on {constants[0][1]}" if constants else ""))
    for loads, net in exempt:
        print(f"  exempt    constant     {loads:5}  {net}")
    print(f"fanout_report: {len(KINDS) + bool(args.taps) - failed} passed, {failed} failed, limit {args.limit} loads"
          + (", a tapped net one more" if args.taps else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
