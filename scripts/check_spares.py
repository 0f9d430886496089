#!/usr/bin/env python3
"""Spare clusters of the final layout against the spare list: cells, tie-offs, free outputs and reach."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Def, plain, read_lef, read_spares, untied_pins
from fanout_report import Connectivity, Netlist, classify

REACH_UM = 200.0
CLUSTER = {"nand2_1": 2, "nor2_1": 2, "inv_2": 2, "buf_4": 2, "mux2_1": 2, "nand3_1": 1, "nor3_1": 1, "a21oi_1": 1,
           "o21ai_1": 1, "xor2_1": 1, "xnor2_1": 1, "dlygate4sd3_1": 1, "sdfrbp_1": 2, "antennanp": 2}
ANTENNA = "sg13g2_antennanp"


class DefConnectivity:
    """Drivers and loads from the DEF's nets, with names as the netlist gives them."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.components = {plain(name): component for name, component in design.components.items()}
        for name, members in design.nets.items():
            net = plain(name)
            for inst, pin in members:
                if inst == "PIN":
                    port = plain(pin)
                    if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                        self.loads[net].append(("PORT", port))
                    else:
                        self.drivers[net].append(("PORT", port))
                    continue
                inst = plain(inst)
                self.pin_net[(inst, pin)] = net
                if masters[self.components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                    self.drivers[net].append((inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]


class Checker:
    def __init__(self):
        self.results = []

    def report(self, name, passed, detail):
        self.results.append(passed)
        print(f"CHECK {name:24} {'PASS' if passed else 'FAIL'}  {detail}")


def pins_of(masters, master, direction):
    return sorted(p for p, d in masters[master]["pins"].items() if d == direction and p not in ("VDD", "VSS"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--base-spares", help="spare list of the base, when --spares is an ECO's: "
                        "the spares that only the base lists are taken by the ECO")
    args = parser.parse_args()

    check = Checker()
    try:
        masters = read_lef(args.lef)
        spare_list = read_spares(args.spares)
        base_list = read_spares(args.base_spares) if args.base_spares else None
        design = Def(args.def_path)
        unknown = sorted({c["master"] for c in design.components.values()} - set(masters))
        if unknown:
            raise ValueError(f"no LEF for {', '.join(unknown[:5])}")
        netlist = Connectivity(Netlist(args.netlist), masters)
        layout = DefConnectivity(design, masters)
        kinds = classify(netlist)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        check.report("inputs", False, str(error))
        sys.exit(1)
    views = (("netlist", netlist), ("DEF", layout))
    cells = netlist.netlist.cells

    # spares of the base that an ECO has taken, which its list leaves out
    clusters = spare_list["clusters"]
    entries = {spare["inst"]: spare for cluster in clusters for spare in cluster["spares"]}
    used = {}
    faults = []
    if base_list is not None:
        base_clusters = {cluster["name"]: cluster for cluster in base_list["clusters"]}
        base_entries = {spare["inst"]: spare for cluster in base_list["clusters"] for spare in cluster["spares"]}
        if [c["name"] for c in clusters] != list(base_clusters) or spare_list["kinds"] != base_list["kinds"]:
            faults.append("clusters or kinds differ from the base list")
        for cluster in clusters:
            base = base_clusters.get(cluster["name"], {})
            if (cluster["tielo"], cluster["tiehi"]) != (base.get("tielo"), base.get("tiehi")):
                faults.append(f"tie cells of {cluster['name']} differ from the base list")
        faults.extend(f"{inst} is not in the base list as it is here" for inst, spare in entries.items()
                      if base_entries.get(inst) != spare)
        used = {spare["inst"]: (cluster, spare) for cluster in base_list["clusters"] for spare in cluster["spares"]
                if spare["inst"] not in entries}

    # the list itself: names, masters and pins as the LEF has them, each cluster complete
    listed = {}
    cluster_of = {}
    if spare_list["kinds"] != CLUSTER:
        faults.append(f"kinds {spare_list['kinds']} differ from the cluster's own mix")
    for cluster in clusters:
        name = cluster["name"]
        ties = ((cluster["tielo"]["inst"], "sg13g2_tielo", f"spare_{name}_tielo"),
                (cluster["tiehi"]["inst"], "sg13g2_tiehi", f"spare_{name}_tiehi"))
        for inst, master, expected in ties:
            if inst != expected:
                faults.append(f"{inst} should be named {expected}")
            listed[inst] = master
            cluster_of[inst] = cluster
        if cluster["tielo"]["net"] != f"spare_{name}_lo":
            faults.append(f"tie-low net {cluster['tielo']['net']} of {name}")
        counts = Counter(s["kind"] for s in cluster["spares"])
        counts.update(spare["kind"] for owner, spare in used.values() if owner["name"] == name)
        if counts != Counter(spare_list["kinds"]):
            missing = Counter(spare_list["kinds"]) - counts
            extra = counts - Counter(spare_list["kinds"])
            faults.append(f"{name} holds {sum(counts.values())} spares"
                          + (f", short of {dict(missing)}" if missing else "") + (f", over by {dict(extra)}" if extra else ""))
        for spare in cluster["spares"]:
            inst, master, kind = spare["inst"], spare["master"], spare["kind"]
            if inst in listed:
                faults.append(f"{inst} is listed twice")
            listed[inst] = master
            cluster_of[inst] = cluster
            if not re.fullmatch(rf"spare_{re.escape(name)}_{re.escape(kind)}_[01]", inst) or master != f"sg13g2_{kind}":
                faults.append(f"{inst} ({master}) does not follow spare_{name}_KIND_M")
            if master not in masters:
                faults.append(f"{inst} has no LEF master {master}")
                continue
            inputs = [] if master == ANTENNA else pins_of(masters, master, "INPUT")
            if sorted(spare["inputs"]) != inputs or sorted(spare["outputs"]) != pins_of(masters, master, "OUTPUT"):
                faults.append(f"{inst} lists pins {spare['inputs']} {spare['outputs']}")
    check.report("spare_list", bool(clusters) and not faults,
                 "; ".join(faults[:4]) if faults else
                 f"{len(clusters)} clusters of {sum(spare_list['kinds'].values())} spares, a tielo and a tiehi each"
                 + (f", {len(used)} of them taken" if base_list is not None else ""))

    # A taken spare is on a net of the change, or renamed after the register that it became. The
    # layout check of the ECO holds every cell of the base in its place, so a missing name is a rename.
    if base_list is not None:
        faults = []
        renamed = []
        for inst, (cluster, spare) in sorted(used.items()):
            if inst not in layout.components:
                renamed.append(inst)
                continue
            pins = [pin for pin in spare["inputs"] + spare["outputs"] if pin in masters[spare["master"]]["pins"]]
            if spare["master"] == ANTENNA:
                pins = [pin for pin in masters[ANTENNA]["pins"] if pin not in ("VDD", "VSS")]
            if not any(layout.pin_net.get((inst, pin)) not in (None, cluster["tielo"]["net"]) for pin in pins):
                faults.append(f"{inst} is left out of the list but still free")
        check.report("taken_spares", not faults, "; ".join(faults[:4]) if faults else
                     f"{len(used)} taken" + (": " + ", ".join(sorted(used)[:8]) if used else "")
                     + (", ..." if len(used) > 8 else "") + (f" ({len(renamed)} renamed)" if renamed else ""))

    # every listed cell in the DEF and the netlist, with its master
    faults = []
    for inst, master in listed.items():
        component = layout.components.get(inst)
        if component is None:
            faults.append(f"{inst} is not in the DEF")
        elif component["master"] != master:
            faults.append(f"{inst} is {component['master']} in the DEF")
        elif component["status"] not in ("PLACED", "FIXED", "FIRM"):
            faults.append(f"{inst} is {component['status']}")
        # antenna diodes are physical cells, which the final netlist leaves out
        if inst not in cells and master != ANTENNA:
            faults.append(f"{inst} is not in the netlist")
        elif inst in cells and cells[inst][0] != master:
            faults.append(f"{inst} is {cells[inst][0]} in the netlist")
    present = {i for i in listed if i in layout.components and (i in cells or listed[i] == ANTENNA)}
    check.report("spare_cells", bool(listed) and not faults,
                 f"{len(faults)} faults: " + "; ".join(faults[:4]) if faults else
                 f"{len(listed)} cells of {len(clusters)} clusters in the DEF and, but for the antenna diodes, the netlist")
    count = Counter(listed[i] for i in present)
    print(f"  {len(clusters)} clusters: " + ", ".join(f"{m.removeprefix('sg13g2_')} {n}" for m, n in sorted(count.items())))

    # no cell named as a spare that the list leaves out
    strays = sorted({i for i in list(layout.components) + list(cells) if i.startswith("spare_") and i not in listed
                     and i not in used})
    check.report("spare_names", not strays,
                 f"{len(strays)} unlisted: {', '.join(strays[:4])}" if strays else "every spare_ cell is listed")

    def connected(view, inst, pin):
        return view.pin_net.get((inst, pin))

    def loads_on(view, inst, pin):
        net = view.pin_net.get((inst, pin))
        return view.loads[net] if net else []

    # tie cells: the tielo on its net, the tiehi free
    faults = []
    for cluster in clusters:
        low, high = cluster["tielo"]["inst"], cluster["tiehi"]["inst"]
        for label, view in views:
            if low in present and connected(view, low, "L_LO") != cluster["tielo"]["net"]:
                faults.append(f"{low} drives {connected(view, low, 'L_LO')} in the {label}")
            if high in present and loads_on(view, high, "L_HI"):
                faults.append(f"{high} is loaded in the {label}")
    check.report("tie_cells", not faults, "; ".join(faults[:4]) if faults else
                 f"{len(clusters)} tielo cells on their nets, every tiehi free")

    # spare inputs on the cluster's tie-low net, driven by its tielo
    faults = []
    tied = 0
    for inst in sorted(present):
        master = listed[inst]
        if master in ("sg13g2_tielo", "sg13g2_tiehi", ANTENNA):
            continue
        inputs = pins_of(masters, master, "INPUT")
        for label, view in views:
            for fault in untied_pins(cluster_of[inst], inst, inputs, view.pin_net, view.drivers):
                faults.append(f"{fault} in the {label}")
        tied += len(inputs)
    check.report("spare_inputs", not faults, f"{len(faults)} faults: " + "; ".join(sorted(set(faults))[:4]) if faults else
                 f"{tied} inputs on their cluster's tie-low net in the DEF and the netlist")

    # spare outputs with no load
    faults = []
    for inst in sorted(present):
        master = listed[inst]
        if master in ("sg13g2_tielo", "sg13g2_tiehi", ANTENNA):
            continue
        for pin in pins_of(masters, master, "OUTPUT"):
            for label, view in views:
                if loads_on(view, inst, pin):
                    faults.append(f"{inst}/{pin} drives {connected(view, inst, pin)} in the {label}")
    check.report("spare_outputs", not faults, "; ".join(faults[:4]) if faults else "every spare output unloaded")

    # antenna diodes left open
    faults = []
    for inst in sorted(i for i in present if listed[i] == ANTENNA):
        for label, view in views:
            for pin in masters[ANTENNA]["pins"]:
                if pin not in ("VDD", "VSS") and connected(view, inst, pin):
                    faults.append(f"{inst}/{pin} on {connected(view, inst, pin)} in the {label}")
    check.report("antenna_pins", not faults, "; ".join(faults[:4]) if faults else
                 f"{sum(1 for i in present if listed[i] == ANTENNA)} antenna diodes unconnected")

    # no spare pin on a clock, reset, scan-enable or scan-chain net
    chain = set()
    for net, found in netlist.loads.items():
        for inst, pin in found:
            if inst == "PORT" and pin.startswith("scan_out"):
                chain.add(net)
            elif inst not in listed and inst != "PORT" and (pin == "SCD" or (pin == "D" and netlist.master(inst) == "sg13g2_dllrq_1")):
                chain.add(net)
    chain.update(netlist.netlist.resolve(p) for p in netlist.netlist.ports if p.startswith("scan_in"))
    faults = []
    for inst in sorted(present):
        for pin in masters[listed[inst]]["pins"]:
            for label, view in views:
                net = connected(view, inst, pin)
                kind = "scan chain" if net in chain else kinds.get(net, "data")
                if net and kind in ("clock_leaf", "clock_tree", "reset", "scan_enable", "scan chain"):
                    faults.append(f"{inst}/{pin} on {kind.replace('_', ' ')} net {net} in the {label}")
    check.report("spare_isolation", not faults, "; ".join(faults[:4]) if faults else
                 "no spare pin on a clock, reset, scan-enable or scan-chain net")

    # reach: every placed logic cell near a cluster
    def centre(component):
        master = masters[component["master"]]
        turned = component["orient"] in ("E", "W", "FE", "FW")
        width, height = (master["height"], master["width"]) if turned else (master["width"], master["height"])
        return component["x"] + width / 2, component["y"] + height / 2

    centres = {}
    for cluster in clusters:
        members = [cluster["tielo"]["inst"], cluster["tiehi"]["inst"]] + [s["inst"] for s in cluster["spares"]]
        points = [centre(layout.components[m]) for m in members if m in layout.components and layout.components[m]["x"] is not None]
        if points:
            centres[cluster["name"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    logic = []
    unplaced = []
    for inst, component in layout.components.items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or master["subclass"] in ("SPACER", "ANTENNACELL", "WELLTAP") or inst in listed:
            continue
        if re.match(r"sg13g2_(fill|decap|antenna|tap)", component["master"]):
            continue
        if component["x"] is None:
            unplaced.append(inst)
        else:
            logic.append(inst)
    worst = (0.0, None, None)
    far = []
    for inst in logic:
        x, y = centre(layout.components[inst])
        distance, name = min(((abs(x - cx) + abs(y - cy), n) for n, (cx, cy) in centres.items()), default=(float("inf"), None))
        if distance > worst[0]:
            worst = (distance, inst, name)
        if distance > REACH_UM:
            far.append((distance, inst))
    passed = bool(centres) and bool(logic) and not far and not unplaced
    detail = (f"{len(logic)} logic cells, farthest {worst[0]:.1f} um ({worst[1]}, cluster {worst[2]}), limit {REACH_UM:g} um, "
              f"{len(centres)} cluster centres")
    if far:
        detail += f"; {len(far)} beyond, such as " + ", ".join(f"{i} {d:.1f} um" for d, i in sorted(far, reverse=True)[:3])
    if unplaced:
        detail += f"; {len(unplaced)} unplaced, such as {unplaced[0]}"
    check.report("reach", passed, detail)

    failed = sum(1 for r in check.results if not r)
    print(f"check_spares: {len(check.results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
