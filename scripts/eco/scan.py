import re

from layout import distance

PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
INVERTING_CELL = re.compile(r"sg13g2_(inv|clkinv)")
CLOCK_PORTS = ("clk", "apb_clk")


class ScanError(Exception):
    pass


class Stop:
    def __init__(self, kind, name, domain, net):
        self.kind = kind
        self.name = name
        self.domain = domain
        # the net on the stop's scan input (SCD of a flop, D of a latch)
        self.net = net


class Chains:
    """The base's scan chains, traced from scan_in to scan_out through buffers."""

    def __init__(self, base):
        self.base = base
        self.chains = {}
        width = len(base.netlist.ports.get("scan_in", ("input", []))[1])
        if width == 0:
            raise ScanError("the base netlist has no scan_in port")
        for chain in range(width):
            self.chains[chain] = self.trace(chain)

    def through(self, name):
        instance = self.base.netlist.instances.get(name)
        if instance is None or not PASS_CELL.match(instance.cell):
            return None
        cell = self.base.cells[instance.cell]
        if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        return cell.inputs()[0], cell.outputs()[0]

    def clock_domain(self, net):
        for _ in range(64):
            for port in CLOCK_PORTS:
                if net == self.base.net(port):
                    return port
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            name = driver[0]
            step = self.through(name)
            instance = self.base.netlist.instances[name]
            if step:
                net = self.base.netlist_pin_net(name, step[0])
            elif "GCLK" in instance.pins:
                net = self.base.netlist_pin_net(name, "CLK")
            else:
                return None
        return None

    def next_stops(self, net, port):
        stops = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink in self.base.loads.get(net, []):
                if sink[0] == "port":
                    if sink[1] == port:
                        stops.append(Stop("port", port, None, net))
                    continue
                name, pin = sink
                pins = self.base.netlist.instances[name].pins
                step = self.through(name)
                if step and pin == step[0]:
                    stack.append(self.base.netlist_pin_net(name, step[1]))
                elif pin == "SCD":
                    stops.append(Stop("flop", name, None, net))
                elif pin == "D" and ("GATE_N" in pins or "GATE" in pins):
                    stops.append(Stop("latch", name, None, net))
        return stops

    def trace(self, chain):
        port = f"scan_out[{chain}]"
        stops = self.next_stops(self.base.net(f"scan_in[{chain}]"), port)
        order = []
        while True:
            if len(stops) != 1:
                raise ScanError(f"chain {chain}: {len(stops)} scan paths after {order[-1].name if order else 'scan_in'}")
            stop = stops[0]
            if stop.kind == "port":
                return order
            if len(order) > 100000:
                raise ScanError(f"chain {chain} does not end")
            if stop.kind == "flop":
                stop.domain = self.clock_domain(self.base.netlist_pin_net(stop.name, "CLK"))
            else:
                stop.domain = self.clock_domain(self.base.netlist_pin_net(stop.name, "GATE_N"))
            order.append(stop)
            stops = self.next_stops(self.base.netlist_pin_net(stop.name, "Q"), port)

    def length(self, chain):
        return sum(1 for stop in self.chains[chain] if stop.kind == "flop")

    def hops(self, chain):
        """Places where a clk flop may join: between two clk flops of the chain, never at an end and
        never ahead of a lockup latch."""
        order = self.chains[chain]
        for index in range(len(order) - 1):
            before, after = order[index], order[index + 1]
            if before.kind == after.kind == "flop" and before.domain == after.domain == "clk":
                yield before, after

    def summary(self, chain, added=0):
        order = self.chains[chain]
        flops = [stop for stop in order if stop.kind == "flop"]
        apb = sum(1 for stop in flops if stop.domain == "apb_clk")
        lockups = sum(1 for stop in order if stop.kind == "latch")
        return {"length": len(flops) + added, "apb_clk": apb, "clk": len(flops) + added - apb, "lockup": lockups,
                "first": flops[0].name, "last": flops[-1].name}


def plan(chains, flops, position, pin_position):
    """Each new flop to a hop of a currently shortest chain, near the flop, with the least wire added over
    every order of the flops. position(name) gives a new flop's place, pin_position(instance, pin) a base pin's."""
    lengths = {chain: chains.length(chain) for chain in chains.chains}
    options = {}
    for chain in chains.chains:
        hops = [(before, after, pin_position(before.name, "Q"), pin_position(after.name, "SCD"))
                for before, after in chains.hops(chain)]
        if not hops:
            continue
        for name in flops:
            point = position(name)
            ranked = sorted((distance(point, source) + distance(point, sink) - distance(source, sink),
                             after.name, before, after) for before, after, source, sink in hops)
            options[(name, chain)] = ranked[:len(flops)]
    memo = {}

    def best(remaining, state):
        if not remaining:
            return 0.0, ()
        key = (remaining, state)
        if key in memo:
            return memo[key]
        current = dict(state)
        shortest = min(current.values())
        result = None
        for name in sorted(remaining):
            for chain in sorted(current):
                if current[chain] != shortest or (name, chain) not in options:
                    continue
                following = dict(current)
                following[chain] += 1
                cost, rest = best(remaining - {name}, tuple(sorted(following.items())))
                cost += options[(name, chain)][0][0]
                if result is None or cost < result[0]:
                    result = (cost, ((name, chain),) + rest)
        if result is None:
            raise ScanError("no clk hop on the shortest chains")
        memo[key] = result
        return result

    _, assignment = best(frozenset(flops), tuple(sorted(lengths.items())))
    taken = set()
    choices = []
    for name, chain in assignment:
        for cost, after_name, before, after in options[(name, chain)]:
            if after_name not in taken:
                taken.add(after_name)
                choices.append({"flop": name, "chain": chain, "before": before.name, "after": after.name,
                                "net": after.net, "added_um": round(cost, 1)})
                break
        else:
            raise ScanError(f"no free hop on chain {chain} for {name}")
    return choices
