from layout import LayoutError, centroid, distance

TAP_LOAD_LIMIT = 7
# A tap on a net that reaches the held layers must join its held wiring at a pin among dense cells,
# where the router was seen to leave violations; a net on Metal1 to Metal3 is laid again whole. The
# latter is preferred unless it lies this much farther away (um).
HELD_NET_PENALTY = 150.0


class AssignError(Exception):
    pass


class Item:
    def __init__(self, name, kind, role):
        self.name = name
        self.kind = kind
        self.role = role
        self.inputs = {}
        self.outputs = {}
        self.spare = None
        self.position = None
        self.rename = None


class Spares:
    def __init__(self, data, placement, base_netlist, blocked=()):
        self.data = data
        self.blocked = sorted(blocked)
        self.reach = float(data["reach_um"])
        self.placement = placement
        self.clusters = {}
        self.free = {}
        self.notes = []
        self.stock_notes = []
        for cluster in data["clusters"]:
            name = cluster["name"]
            tielo = cluster["tielo"]
            centre = placement.cells.get(tielo["inst"], (float(cluster["x_um"]), float(cluster["y_um"])))
            self.clusters[name] = {"centre": centre, "lo": tielo["net"], "tiehi": cluster["tiehi"]["inst"],
                                   "tiehi_used": False}
            if name in blocked:
                continue
            for spare in cluster["spares"]:
                if spare["kind"] == "antennanp":
                    continue
                instance = base_netlist.instances.get(spare["inst"])
                if instance is not None and any(instance.pins.get(pin) for pin in spare["outputs"]):
                    continue
                if spare["inst"] not in placement.cells:
                    raise AssignError(f"spare {spare['inst']} has no placement in the DEF")
                if instance is None:
                    self.notes.append(spare["inst"])
                entry = dict(spare)
                entry["cluster"] = name
                entry["position"] = placement.cells[spare["inst"]]
                self.free.setdefault(spare["kind"], []).append(entry)

    def take(self, kind, point, owner):
        candidates = self.free.get(kind, [])
        if not candidates:
            raise AssignError(f"no free spare {kind} left (for {owner})")
        best = min(candidates, key=lambda spare: (distance(spare["position"], point), spare["inst"]))
        if distance(best["position"], point) > self.reach:
            raise AssignError(f"no free spare {kind} within {self.reach:.0f} um of ({point[0]:.1f}, {point[1]:.1f}) "
                              f"for {owner}: the nearest, {best['inst']}, is "
                              f"{distance(best['position'], point):.1f} um away")
        candidates.remove(best)
        # stock: the nearest cluster may have run out of this kind, and the next free one is taken
        nearest = self.nearest_cluster(point)
        best["nearest_cluster"] = nearest
        if best["cluster"] != nearest:
            self.stock_notes.append(f"{owner}: cluster {nearest} has no free {kind}; {best['inst']} of "
                                    f"{best['cluster']} taken, {distance(best['position'], point):.1f} um away")
        return best

    def give_back(self, spare):
        self.free.setdefault(spare["kind"], []).append(spare)

    def nearest_cluster(self, point):
        return min(self.clusters, key=lambda name: (distance(self.clusters[name]["centre"], point), name))


class Assignment:
    """Spare cells, taps and dead gates for one patch."""

    def __init__(self, base, placement, spares, eco):
        self.base = base
        self.placement = placement
        self.spares = spares
        self.eco = eco
        self.items = []
        self.sources = {}
        self.sinks = {}
        self.tap_nets = {}
        self.clock_like = set()
        self.new_nets = []
        self.net_of = {}
        self.connect = []
        self.taps = []
        self.dead = []
        self.cells = []
        self.renames = []
        self.added_loads = {}
        self.removed_loads = {}
        self.tap_notes = []
        self.held_nets = set()

    # endpoints
    def add_item(self, item):
        self.items.append(item)
        for pin, signal in item.outputs.items():
            self.sources[signal] = ("item", item, pin)
        for pin, signal in item.inputs.items():
            self.sinks.setdefault(signal, []).append(("item", item, pin))

    def add_base_sink(self, signal, instance, pin):
        self.sinks.setdefault(signal, []).append(("base", instance, pin))

    def add_port_sink(self, signal, bit):
        self.sinks.setdefault(signal, []).append(("port", bit, None))

    def set_tap(self, signal, nets, clock_like=False, clock=False):
        if not nets:
            raise AssignError(f"patch input {signal} has no proved equal base net")
        if clock:
            # a new flop joins a leaf of the clock tree, never a trunk net between tree buffers
            leaves = [net for net in nets if self.clock_leaf(net)]
            nets = leaves or nets
        self.sources[signal] = ("tap", nets)
        if clock_like:
            self.clock_like.add(signal)

    def clock_leaf(self, net):
        for instance, pin in self.base.loads.get(net, []):
            register = self.base.registers.get(instance)
            if register is not None and register.kind == "register" and \
                    net in self.base.fanins(register.aspects.get("clocked_on", "")):
                return True
        return False

    def set_constant(self, signal, value):
        self.sources[signal] = ("const", value)

    def base_position(self, instance):
        try:
            return self.placement.position(instance)
        except LayoutError as error:
            raise AssignError(str(error))

    def endpoint_position(self, endpoint):
        kind, owner, pin = endpoint
        if kind == "item":
            return owner.position
        if kind == "base":
            try:
                return self.placement.pin_position(owner, pin)
            except LayoutError as error:
                raise AssignError(str(error))
        if owner not in self.placement.ports:
            raise AssignError(f"port {owner} has no position in the DEF")
        return self.placement.ports[owner]

    def net_points(self, net):
        points = []
        source = self.base.driver.get(net)
        for endpoint in ([source] if source else []) + self.base.loads.get(net, []):
            if endpoint[0] == "port":
                if endpoint[1] in self.placement.ports:
                    points.append(self.placement.ports[endpoint[1]])
            elif endpoint[0] in self.placement.cells:
                points.append(self.placement.cells[endpoint[0]])
        return points

    def net_distance(self, net, point):
        points = self.net_points(net)
        if not points:
            return float("inf")
        return min(distance(point, p) for p in points)

    def eligible(self, signal):
        nets = self.sources[signal][1]
        light = [net for net in nets
                 if self.base.load_count(net) + self.added_loads.get(net, 0) <= TAP_LOAD_LIMIT]
        return light

    def source_point(self, signal, near):
        source = self.sources.get(signal)
        if source is None:
            raise AssignError(f"signal {signal} has no source")
        if source[0] == "item":
            return source[1].position
        if source[0] == "tap":
            nets = self.eligible(signal) or source[1]
            best = min(nets, key=lambda net: self.net_distance(net, near))
            points = self.net_points(best)
            return min(points, key=lambda p: distance(p, near)) if points else None
        return None

    def connection_points(self, item, near):
        points = []
        for signal in item.inputs.values():
            point = self.source_point(signal, near)
            if point is not None:
                points.append(point)
        for signal in item.outputs.values():
            for endpoint in self.sinks.get(signal, []):
                if endpoint[0] == "item" and endpoint[1] is item:
                    continue
                point = self.endpoint_position(endpoint)
                if point is not None:
                    points.append(point)
        return points

    # spare choice
    def place(self, rounds=4):
        fixed = []
        for endpoints in self.sinks.values():
            for endpoint in endpoints:
                if endpoint[0] != "item":
                    fixed.append(self.endpoint_position(endpoint))
        if not fixed:
            for signal, source in self.sources.items():
                if source[0] == "tap":
                    fixed.extend(self.net_points(source[1][0])[:1])
        if not fixed:
            raise AssignError("the patch touches no placed pin")
        start = centroid(fixed)
        for item in self.items:
            item.position = start
        for round_index in range(rounds):
            self.spares.stock_notes = []
            for item in self.items:
                if item.spare is not None:
                    self.spares.give_back(item.spare)
                    item.spare = None
            placed = []
            for item in self.items:
                points = self.connection_points(item, item.position) or [start]
                target = centroid(points)
                item.spare = self.take_within_reach(item, target, placed)
                item.position = item.spare["position"]
                placed.append((item, target))

    def take_within_reach(self, item, target, placed):
        # Taken in order, the nearest spares can leave a later gate with none of its kind in reach while
        # an earlier gate holds one in reach and has another free in its own. The earlier gate then
        # takes that other spare, and this gate takes the one it held.
        try:
            return self.spares.take(item.kind, target, item.name)
        except AssignError:
            reach = self.spares.reach
            swaps = []
            for other, other_target in placed:
                if other.kind != item.kind or distance(other.spare["position"], target) > reach:
                    continue
                free = [distance(spare["position"], other_target) for spare in self.spares.free.get(item.kind, [])]
                if free and min(free) <= reach:
                    swaps.append((distance(other.spare["position"], target) + min(free), other.name, other,
                                  other_target))
            if not swaps:
                raise
        _, _, other, other_target = min(swaps, key=lambda swap: swap[:2])
        self.spares.give_back(other.spare)
        self.spares.stock_notes = [note for note in self.spares.stock_notes if not note.startswith(f"{other.name}: ")]
        spare = self.spares.take(item.kind, target, item.name)
        other.spare = self.spares.take(other.kind, other_target, other.name)
        other.position = other.spare["position"]
        return spare

    def buffer_taps(self):
        for signal, source in list(self.sources.items()):
            if source[0] != "tap" or len(self.sinks.get(signal, [])) < 2:
                continue
            if signal in self.clock_like:
                self.split_tap(signal)
                continue
            sinks = self.sinks[signal]
            target = centroid([self.endpoint_position(endpoint) for endpoint in sinks])
            buffer = Item(f"tap buffer of {signal}", "buf_4", "buffer")
            buffer.spare = self.spares.take("buf_4", target, buffer.name)
            buffer.position = buffer.spare["position"]
            inner = f"{signal}#buffered"
            buffer.inputs["A"] = signal
            buffer.outputs["X"] = inner
            self.sinks[inner] = sinks
            self.sinks[signal] = [("item", buffer, "A")]
            for endpoint in sinks:
                if endpoint[0] == "item":
                    endpoint[1].inputs[endpoint[2]] = inner
            self.items.append(buffer)
            self.sources[inner] = ("item", buffer, "X")

    def split_tap(self, signal):
        # a clock or reset pin taps its own leaf net, with no buffer between
        for index, endpoint in enumerate(self.sinks.pop(signal)):
            part = f"{signal}#{index}"
            self.sources[part] = self.sources[signal]
            self.sinks[part] = [endpoint]
            self.clock_like.add(part)
            if endpoint[0] == "item":
                endpoint[1].inputs[endpoint[2]] = part
        del self.sources[signal]

    def choose_taps(self):
        for signal, source in self.sources.items():
            if source[0] != "tap":
                continue
            sinks = self.sinks.get(signal, [])
            if not sinks:
                continue
            if len(sinks) != 1:
                raise AssignError(f"patch input {signal} still has {len(sinks)} new loads")
            point = self.endpoint_position(sinks[0])
            light = self.eligible(signal)
            if light:
                best = min(light, key=lambda net: (self.net_distance(net, point) +
                                                   (HELD_NET_PENALTY if net in self.held_nets else 0.0), net))
            else:
                raise AssignError(f"every base net equal to patch input {signal} has more than "
                                  f"{TAP_LOAD_LIMIT} loads ({len(source[1])} nets)")
            self.tap_nets[signal] = best
            self.added_loads[best] = self.added_loads.get(best, 0) + 1

    # change list
    def name_nets(self):
        for item in self.items:
            for signal in item.outputs.values():
                if signal not in self.net_of:
                    name = f"eco_{self.eco}_n{len(self.new_nets)}"
                    self.new_nets.append(name)
                    self.net_of[signal] = name
        for signal, net in self.tap_nets.items():
            self.net_of[signal] = net

    def constant_net(self, value, point):
        cluster = self.spares.clusters[self.spares.nearest_cluster(point)]
        if value == 0:
            return cluster["lo"], []
        name = f"eco_{self.eco}_n{len(self.new_nets)}"
        if cluster["tiehi_used"]:
            return cluster["tiehi_net"], []
        cluster["tiehi_used"] = True
        cluster["tiehi_net"] = name
        self.new_nets.append(name)
        return name, [{"inst": cluster["tiehi"], "pin": "L_HI", "net": name}]

    def net_for(self, signal, point):
        source = self.sources[signal]
        if source[0] == "const":
            net, entries = self.constant_net(source[1], point)
            self.connect.extend(entries)
            return net
        return self.net_of[signal]

    def build_connections(self, moves):
        for item in self.items:
            instance = item.spare["inst"]
            for pin, signal in item.outputs.items():
                self.connect.append({"inst": instance, "pin": pin, "net": self.net_of[signal]})
            for pin, signal in item.inputs.items():
                self.connect.append({"inst": instance, "pin": pin, "net": self.net_for(signal, item.position)})
            points = self.connection_points(item, item.position)
            target = centroid(points) if points else item.position
            self.cells.append({"inst": instance, "kind": item.kind, "cluster": item.spare["cluster"],
                               "nearest_cluster": item.spare.get("nearest_cluster", "-"),
                               "distance_um": round(distance(item.position, target), 1), "role": item.role})
            if item.rename:
                self.renames.append({"inst": instance, "name": item.rename})
        for signal, endpoints in self.sinks.items():
            for endpoint in endpoints:
                if endpoint[0] == "item":
                    continue
                if endpoint[0] == "port":
                    moves.append(("port", endpoint[1], signal))
                    continue
                instance, pin = endpoint[1], endpoint[2]
                old = self.base.netlist_pin_net(instance, pin)
                if old is not None:
                    self.removed_loads[old] = self.removed_loads.get(old, 0) + 1
                net = self.net_for(signal, self.base_position(instance))
                self.connect.append({"inst": instance, "pin": pin, "net": net})
        for move in moves:
            if move[0] == "port":
                self.move_port(move[1], move[2])

    def move_port(self, bit, signal):
        driver = self.base.driver.get(self.base.net(bit))
        if driver is None or driver[0] == "port":
            raise AssignError(f"output {bit} has no driving cell in the base")
        instance = self.base.netlist.instances[driver[0]]
        cell = self.base.cells[instance.cell]
        inputs = cell.inputs()
        point = self.base_position(driver[0])
        if len(inputs) == 1 and cell.pins[driver[1]].function == ("var", inputs[0]):
            old = self.base.netlist_pin_net(driver[0], inputs[0])
            self.removed_loads[old] = self.removed_loads.get(old, 0) + 1
            self.connect.append({"inst": driver[0], "pin": inputs[0], "net": self.net_for(signal, point)})
            return
        raise AssignError(f"output {bit} is driven by {driver[0]} ({instance.cell}), not a port buffer")

    def tap_report(self):
        for net in sorted(set(self.added_loads) | set(self.removed_loads)):
            before = self.base.load_count(net)
            after = before + self.added_loads.get(net, 0) - self.removed_loads.get(net, 0)
            self.taps.append({"net": net, "loads_before": before, "loads_after": after})

    # dead logic
    def protected(self):
        base = self.base
        protected = set()
        clock_nets = set()
        for register in base.registers.values():
            for aspect in ("clocked_on", "enable"):
                virtual = register.aspects.get(aspect)
                if virtual:
                    clock_nets.update(base.fanins(virtual))
        for instance, kind in base.kind_of.items():
            if kind in ("clock_gate", "macro"):
                for pin, bits in base.netlist.instances[instance].pins.items():
                    if "CLK" in pin.upper():
                        clock_nets.update(base.net(bit) for bit in bits)
        stack = list(clock_nets)
        while stack:
            net = stack.pop()
            driver = base.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in base.netlist.instances:
                continue
            protected.add(driver[0])
            if base.kind_of.get(driver[0]) == "logic":
                for fanin in base.fanins(net):
                    if fanin not in clock_nets:
                        clock_nets.add(fanin)
                        stack.append(fanin)
        ports = {base.net(bit) for bit in base.inputs + base.outputs}
        for name, instance in base.netlist.instances.items():
            if name.startswith("spare_"):
                protected.add(name)
            cell = base.cells[instance.cell]
            outputs = cell.outputs()
            if len(cell.inputs()) != 1 or len(outputs) != 1:
                continue
            if cell.pins[outputs[0]].function != ("var", cell.inputs()[0]):
                continue
            nets = [base.net(bit) for bits in instance.pins.values() for bit in bits]
            if any(net in ports for net in nets):
                protected.add(name)
        return protected

    def find_dead(self):
        base = self.base
        protected = self.protected()
        loads = {}

        def load_count(net):
            if net not in loads:
                loads[net] = base.load_count(net) + self.added_loads.get(net, 0) - self.removed_loads.get(net, 0)
            return loads[net]

        dead = []
        released = {}
        stack = list(self.removed_loads)
        while stack:
            net = stack.pop()
            if load_count(net) > 0:
                continue
            driver = base.driver.get(net)
            if driver is None or driver[0] == "port" or driver[0] not in base.netlist.instances:
                continue
            name = driver[0]
            if name in protected or name in dead or base.kind_of.get(name) != "logic":
                continue
            instance = base.netlist.instances[name]
            cell = base.cells[instance.cell]
            if not cell.inputs():
                continue
            if any(load_count(base.net(bits[0])) > 0 for pin, bits in instance.pins.items()
                   if pin in cell.outputs() and bits):
                continue
            dead.append(name)
            point = self.base_position(name)
            cluster = self.spares.clusters[self.spares.nearest_cluster(point)]
            for pin in cell.inputs():
                bits = instance.pins.get(pin)
                if not bits:
                    continue
                fanin = base.net(bits[0])
                loads[fanin] = load_count(fanin) - 1
                released[fanin] = released.get(fanin, 0) + 1
                self.connect.append({"inst": name, "pin": pin, "net": cluster["lo"]})
                stack.append(fanin)
        # the dead gates' inputs leave their nets, which the tap report counts
        for net, count in released.items():
            self.removed_loads[net] = self.removed_loads.get(net, 0) + count
        self.dead = dead
        return dead
