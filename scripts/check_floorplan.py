#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

Checks: outline and utilization, keep-outs around macros, pin edges and layers, macro
orientation and position, clock gates and their test enables, scan chains, register clocks,
scan_en buffer tree and routing layers. Prints one line per check and exits 1 if any fails
or cannot run. Spare flops of the spare list are left off the chains and clocks only when
every input is on their cluster's tie-low net.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

from scan_sim import CheckError, read_report

CLOCK_GATE = "sg13g2_slgcp_1"
LOCKUP = "sg13g2_dllrq_1"
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
PLAIN_FLOPS = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2")
CHAINS = 8
MAX_FANOUT = 8
TARGET_UTILIZATION = 0.46
ASPECT = 1.3
MARGIN = 10.0
MIN_CHANNEL = 120.0
MIN_MACRO_GAP = 40.0

# interface: port pattern, edge, layer
PIN_RULES = [
    (r"apb_", "north", "Metal2"),
    (r"(smp|desc)_", "west", "Metal3"),
    (r"out_", "east", "Metal3"),
    (r"(clk|rst_n|test_mode|scan_en|scan_in|scan_out)(\[|$)", "south", "Metal2"),
]

# order of the pins along each edge, west to east and south to north: ports in this order,
# the bits of a bus from bit 0
PIN_ORDER = {
    "north": ["apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
              "apb_pready", "apb_pslverr", "apb_prdata"],
    "west": ["desc_data", "desc_valid", "desc_ready", "smp_data", "smp_sob", "smp_eob", "smp_valid", "smp_ready"],
    "east": ["out_tdata", "out_tvalid", "out_tlast", "out_tready"],
    "south": ["scan_in", "test_mode", "rst_n", "clk", "scan_en", "scan_out"],
}
# a group may start this far from its place in the middle or in its window (track snapping)
PIN_SLACK = 1.0

# Each block's worker and bank SRAMs. Worker index: corner and orientation (pins toward the
# core). Bank index: row and orientation. Four banks form two columns at the centre, two banks
# one column east of the worker SRAMs' ends, at the middle of the core's height.
DESIGNS = {
    "pirita_demod": {
        "worker": "RM_IHPSG13_1P_512x64_c2_bm_bist",
        "bank": "RM_IHPSG13_1P_256x16_c2_bm_bist",
        "workers": {0: ("bottom-left", "FS"), 1: ("bottom-right", "FS"), 2: ("top-right", "N"), 3: ("top-left", "N")},
        "banks": {0: ("lower", "FS"), 1: ("lower", "FS"), 2: ("upper", "N"), 3: ("upper", "N")},
    },
    "pirita_demod_w2": {
        "worker": "RM_IHPSG13_1P_1024x64_c2_bm_bist",
        "bank": "RM_IHPSG13_1P_512x16_c2_bm_bist",
        "workers": {0: ("bottom-left", "FS"), 1: ("top-left", "N")},
        "banks": {0: ("lower", "FS"), 1: ("upper", "N")},
    },
}


class Def:
    def __init__(self, path):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.parse(open(path).read())

    def parse(self, text):
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise ValueError("no UNITS or DIEAREA")
        self.units = int(units.group(1))
        self.die = tuple(int(v) / self.units for v in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units, (y + max(count_y, 1) * 3780) / self.units))
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
            self.components[match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        for statement in self.section(text, "PINS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            net = re.search(r"\+\s+NET\s+(\S+)", statement)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            special = "+ SPECIAL" in statement
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "net": net.group(1) if net else None,
                "special": special,
                "direction": direction.group(1) if direction else None,
            }
        for statement in self.section(text, "NETS"):
            name = re.match(r"-\s+(\S+)", statement).group(1)
            head = statement.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|SHAPE\s+\w+)\s+(\w+)", statement))
            self.special_layers.update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\w+)", statement))
        self.route_layers = set()
        for statement in self.section(text, "NETS"):
            self.route_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        body = match.group(1)
        return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1) if kind else "", "subclass": kind.group(2) if kind else None,
                             "pins": pins}
    return masters


def plain(name):
    return name.replace("\\", "")


def read_spares(path):
    """Spare list of the flow's spare stage, with each cluster's own cells found by name."""
    spares = json.load(open(path))
    for key in ("kinds", "clusters"):
        if key not in spares:
            raise ValueError(f"{path} has no {key}")
    for cluster in spares["clusters"]:
        for key in ("name", "tielo", "tiehi", "spares"):
            if key not in cluster:
                raise ValueError(f"cluster {cluster.get('name')} has no {key}")
        if "inst" not in cluster["tielo"] or "net" not in cluster["tielo"] or "inst" not in cluster["tiehi"]:
            raise ValueError(f"cluster {cluster['name']} has no tielo instance and net, or no tiehi instance")
        for spare in cluster["spares"]:
            for key in ("inst", "master", "kind", "inputs", "outputs"):
                if key not in spare:
                    raise ValueError(f"spare {spare.get('inst')} of {cluster['name']} has no {key}")
    return spares


def untied_pins(cluster, spare, pins, net_of, drivers):
    """Pins of a spare that are not on its cluster's tie-low net, or a tie-low net not driven by the cluster's tielo."""
    low = cluster["tielo"]["net"]
    faults = [f"{spare}/{pin} on {net_of.get((spare, pin)) or 'nothing'}" for pin in pins if net_of.get((spare, pin)) != low]
    if drivers.get(low, []) != [(cluster["tielo"]["inst"], "L_LO")]:
        faults.append(f"{low} is driven by {', '.join('/'.join(d) for d in drivers.get(low, [])) or 'nothing'}")
    return faults


class Checker:
    def __init__(self):
        self.results = []

    def report(self, name, passed, detail):
        self.results.append(passed)
        print(f"CHECK {name:24} {'PASS' if passed else 'FAIL'}  {detail}")


def setting(path, pattern, label):
    text = open(path).read()
    match = re.search(pattern, text, re.M)
    if not match:
        raise ValueError(f"{label} not found in {path}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", default="pirita_demod", choices=sorted(DESIGNS))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow settings")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--spares", help="spare list; its flops are exempt from the scan chains once found tied off")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the routed layout, whose scan and clock paths also pass delay cells")
    parser.add_argument("--chains", help="chain report (scan_chains.txt) whose lengths each chain must have")
    args = parser.parse_args()

    try:
        design = Def(args.def_path)
        masters = read_lef(args.lef)
        halo = float(setting(f"{args.flow}/keepout.tcl", r"cut_rows\s+-halo_width_x\s+([\d.]+)", "keep-out"))
        max_layer = setting(f"{args.flow}/floorplan.mk", r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", "MAX_ROUTING_LAYER")
        fastroute = open(f"{args.flow}/fastroute.tcl").read()
        pdn = open(f"{args.flow}/pdn.tcl").read()
        spare_list = read_spares(args.spares) if args.spares else {"clusters": []}
        expected = {index: chain["length"] for index, chain in read_report(args.chains).items()} if args.chains else None
    except (OSError, ValueError, KeyError, TypeError, AttributeError, CheckError) as error:
        print(f"CHECK {'inputs':24} FAIL  {error}")
        sys.exit(1)
    unknown = sorted({c["master"] for c in design.components.values()} - set(masters))
    check = Checker()
    if unknown:
        check.report("inputs", False, f"no LEF for {', '.join(unknown[:5])}")
        sys.exit(1)

    plan = DESIGNS[args.design]
    components = design.components
    macros = {n: c for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {n: c for n, c in components.items() if masters[c["master"]]["class"] == "CORE"}

    def box(name):
        component = components[name]
        master = masters[component["master"]]
        turned = component["orient"] in ("E", "W", "FE", "FW")
        width, height = (master["height"], master["width"]) if turned else (master["width"], master["height"])
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    # core from the rows' extent
    if not design.rows:
        check.report("outline", False, "the DEF has no rows")
        sys.exit(1)
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows))
    for name in macros:
        x0, y0, x1, y1 = box(name)
        core = (min(core[0], x0), min(core[1], y0), max(core[2], x1), max(core[3], y1))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die_x0, die_y0, die_x1, die_y1 = design.die
    margins = (core[0] - die_x0, core[1] - die_y0, die_x1 - core[2], die_y1 - core[3])

    # outline and utilization
    aspect = core_width / core_height
    check.report("outline", abs(aspect - ASPECT) < 0.01 and all(MARGIN <= m < MARGIN + 3.78 for m in margins),
                 f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}, margins "
                 + " ".join(f"{m:.2f}" for m in margins))
    core_area = core_width * core_height
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in cells.values()
                    if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    placed = (cell_area + macro_area) / core_area
    if args.netlist:
        counts = defaultdict(int)
        for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", open(args.netlist).read(), re.M):
            if master in masters and masters[master]["class"] == "CORE":
                counts[master] += 1
        synthesized = (sum(n * masters[m]["width"] * masters[m]["height"] for m, n in counts.items()) + macro_area) / core_area
        check.report("utilization", abs(synthesized - TARGET_UTILIZATION) <= 0.02 and placed <= 0.65,
                     f"synthesized {100 * synthesized:.1f}% (target {100 * TARGET_UTILIZATION:.0f}%), placed {100 * placed:.1f}%")
    else:
        check.report("utilization", placed <= 0.65, f"placed {100 * placed:.1f}% (no synthesized netlist given)")

    # keep-outs: no row or cell within the halo of a macro
    intrusions = []
    for name in macros:
        x0, y0, x1, y1 = box(name)
        zone = (x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01)
        for row in design.rows:
            if row[0] < zone[2] and zone[0] < row[2] and row[1] < zone[3] and zone[1] < row[3]:
                intrusions.append(f"row at y {row[1]:.2f} near {plain(name)}")
                break
        for cell, component in cells.items():
            if component["x"] is None:
                continue
            cx0, cy0, cx1, cy1 = box(cell)
            if cx0 < zone[2] and zone[0] < cx1 and cy0 < zone[3] and zone[1] < cy1:
                intrusions.append(f"{plain(cell)} near {plain(name)}")
                break
    check.report("keepouts", not intrusions, f"{halo:g} um around {len(macros)} macros; " + "; ".join(intrusions[:4]))

    # macro orientation and position
    problems = []
    workers = {}
    banks = {}
    for name, component in macros.items():
        index = re.search(r"g_(?:worker|bank)(?:\[|_)(\d+)", plain(name))
        if component["master"] == plan["worker"] and index:
            workers[int(index.group(1))] = name
        elif component["master"] == plan["bank"] and index:
            banks[int(index.group(1))] = name
        else:
            problems.append(f"unexpected macro {plain(name)}")
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{plain(name)} is not placed")
    if sorted(workers) != sorted(plan["workers"]) or sorted(banks) != sorted(plan["banks"]):
        problems.append(f"workers {sorted(workers)}, banks {sorted(banks)}")
    else:
        for index, (corner, orient) in plan["workers"].items():
            x0, y0, x1, y1 = box(workers[index])
            want_x = core[0] if "left" in corner else core[2] - (x1 - x0)
            want_y = core[1] if "bottom" in corner else core[3] - (y1 - y0)
            if abs(x0 - want_x) > 0.01 or abs(y0 - want_y) > 0.01:
                problems.append(f"worker {index} not flush with the {corner} core corner")
            if components[workers[index]]["orient"] != orient:
                problems.append(f"worker {index} is {components[workers[index]]['orient']}, wants {orient}")
        for index, (row, orient) in plan["banks"].items():
            if components[banks[index]]["orient"] != orient:
                problems.append(f"bank {index} is {components[banks[index]]['orient']}, wants {orient}")
        lower = [box(banks[i]) for i, (row, _) in plan["banks"].items() if row == "lower"]
        upper = [box(banks[i]) for i, (row, _) in plan["banks"].items() if row == "upper"]
        channel = min(b[1] for b in upper) - max(b[3] for b in lower)
        if channel < MIN_CHANNEL:
            problems.append(f"switch channel {channel:.1f} um")
        if len(banks) == 4:
            if not (box(banks[0])[0] < box(banks[1])[0] and box(banks[3])[0] < box(banks[2])[0]):
                problems.append("banks out of column order")
        else:
            worker_end = max(box(w)[2] for w in workers.values())
            if min(box(b)[0] for b in banks.values()) < worker_end + MIN_MACRO_GAP:
                problems.append("banks not east of the worker SRAMs' ends")
            pair = (min(b[1] for b in lower) + max(b[3] for b in upper)) / 2
            if abs(pair - (core[1] + core[3]) / 2) > 0.05 * core_height:
                problems.append(f"bank column centred {pair - (core[1] + core[3]) / 2:+.1f} um off the core's middle")
        names = list(macros)
        gaps = []
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = box(first), box(second)
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                gaps.append(gap)
                if gap < MIN_MACRO_GAP:
                    problems.append(f"{plain(first)} and {plain(second)} {gap:.1f} um apart")
        detail = f"channel {channel:.1f} um, closest macros {min(gaps):.1f} um apart"
    check.report("macros", not problems, "; ".join(problems[:6]) if problems else detail)

    # Pins: edge and layer of each interface, the order of each group along its edge, and each
    # group in the middle of its edge or, where a macro flush with that edge covers the middle,
    # at the nearest place clear of every such macro and its keep-out.
    wrong = []
    groups = defaultdict(list)
    for name, pin in design.pins.items():
        if pin["special"]:
            continue
        rule = next((r for r in PIN_RULES if re.match(r[0], plain(name))), None)
        if rule is None:
            wrong.append(f"{name} has no rule")
            continue
        if pin["x"] is None:
            wrong.append(f"{name} is not placed")
            continue
        distance = {"west": pin["x"] - die_x0, "east": die_x1 - pin["x"], "south": pin["y"] - die_y0, "north": die_y1 - pin["y"]}
        edge = min(distance, key=distance.get)
        if edge != rule[1] or pin["layer"] != rule[2]:
            wrong.append(f"{plain(name)} on {edge} {pin['layer']}, wants {rule[1]} {rule[2]}")
        groups[rule[1]].append((pin["x"] if rule[1] in ("north", "south") else pin["y"], plain(name)))

    def covered(edge):
        """Stretches of an edge over a macro flush with it, keep-out included, as (low, high, macro)."""
        stretches = []
        for name in macros:
            x0, y0, x1, y1 = box(name)
            flush = {"north": core[3] - y1, "south": y0 - core[1], "east": core[2] - x1, "west": x0 - core[0]}[edge]
            if flush < halo:
                low, high = (x0, x1) if edge in ("north", "south") else (y0, y1)
                stretches.append((low - halo, high + halo, plain(name)))
        return stretches

    def clear(start, end, stretches):
        return all(end < low or start > high for low, high, _ in stretches)

    windows = []
    for edge, placed in sorted(groups.items()):
        placed.sort()
        names = [name for _, name in placed]

        def rank(name):
            port, _, bit = name.partition("[")
            order = PIN_ORDER.get(edge, [])
            return (order.index(port) if port in order else len(order), int(bit.rstrip("]")) if bit else 0)

        if names != sorted(names, key=rank):
            first = next(a for a, b in zip(names, sorted(names, key=rank)) if a != b)
            wrong.append(f"{edge} group out of order at {first}")
        start, end = placed[0][0], placed[-1][0]
        stretches = covered(edge)
        for position, name in placed:
            over = [macro for low, high, macro in stretches if low <= position <= high]
            if over:
                wrong.append(f"{name} over {over[0]} or its keep-out")
        low, high = (die_x0, die_x1) if edge in ("north", "south") else (die_y0, die_y1)
        middle = (low + high - (end - start)) / 2
        if clear(middle, middle + end - start, stretches):
            best = middle
        else:
            candidates = [c for l, h, _ in stretches for c in (h + 0.01, l - (end - start) - 0.01)
                          if c >= low and c + end - start <= high and clear(c, c + end - start, stretches)]
            best = min(candidates, key=lambda c: abs(c - middle)) if candidates else None
        if best is None:
            wrong.append(f"{edge} edge has no room for its group clear of the macros")
        elif abs(start - best) > PIN_SLACK + 0.48:
            wrong.append(f"{edge} group starts at {start:.2f} um, {start - best:+.2f} um from its place at {best:.2f} um")
        windows.append(f"{edge} {len(placed)} from {start:.2f}" + ("" if best == middle else " (clear of the macros)"))
    check.report("pins", not wrong and len(groups) == 4,
                 "; ".join(wrong[:6]) if wrong else ", ".join(windows))

    # connectivity
    net_of = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def loads(net):
        result = []
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "OUTPUT":
                    result.append(("PIN", pin))
            elif masters[components[inst]["master"]]["pins"].get(pin) != "OUTPUT":
                result.append((inst, pin))
        return result

    # hold repair and the read branch put delay cells into scan hops and clock paths after placement
    repeaters = r"sg13g2_(buf_|inv_|dlygate)" if args.routed else r"sg13g2_(buf|inv)_"

    def is_repeater(inst):
        """A buffer or an inverter, as repair puts them into trees."""
        return inst != "PIN" and re.match(repeaters, components[inst]["master"])

    def inverts(inst):
        return components[inst]["master"].startswith("sg13g2_inv_")

    def output_net(inst):
        return net_of.get((inst, "X")) or net_of.get((inst, "Y"))

    def source_port(net, through_gates=False, depth=0, inversions=0):
        """Input port behind a net and the inversions on the way, through repeaters (and clock gates if asked)."""
        if depth > 64 or not net:
            return None, inversions
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" and design.pins.get(pin, {}).get("direction", "INPUT") == "INPUT":
                return pin, inversions
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" or masters[components[inst]["master"]]["pins"].get(pin) != "OUTPUT":
                continue
            if is_repeater(inst):
                return source_port(net_of.get((inst, "A")), through_gates, depth + 1, inversions + inverts(inst))
            if through_gates and components[inst]["master"] == CLOCK_GATE:
                return source_port(net_of.get((inst, "CLK")), through_gates, depth + 1, inversions)
            return None, inversions
        return None, inversions

    # clock gates and their test enables
    gates = sorted(n for n, c in cells.items() if c["master"] == CLOCK_GATE)
    others = sorted(n for n, c in cells.items() if c["master"] == "sg13g2_lgcp_1")
    lines = []
    bad = list(others)
    for gate in gates:
        enable = net_of.get((gate, "SCE"))
        port, inversions = source_port(enable)
        lines.append(f"  {plain(gate)}  SCE on {plain(enable) if enable else 'nothing'}"
                     f" (from {port}{', inverted' if inversions % 2 else ''})")
        if port != "scan_en" or inversions % 2:
            bad.append(gate)
    check.report("clock_gates", bool(gates) and not bad,
                 f"{len(gates)} {CLOCK_GATE}, {len(others)} without test enable"
                 + (f"; {', '.join(plain(b) for b in bad[:4])} not on scan_en" if bad else ""))
    for line in lines:
        print(line)

    # scan_en buffer tree
    tree = []
    pending = [design.pins.get("scan_en", {}).get("net")]
    overloaded = []
    while pending:
        net = pending.pop()
        if not net:
            continue
        tree.append(net)
        sinks = loads(net)
        if len(sinks) > MAX_FANOUT:
            overloaded.append(f"{plain(net)} drives {len(sinks)}")
        for inst, pin in sinks:
            if is_repeater(inst):
                pending.append(output_net(inst))
    check.report("scan_enable_tree", len(tree) > 1 and not overloaded,
                 f"{len(tree)} nets; " + ("; ".join(overloaded[:3]) if overloaded else f"fanout at most {MAX_FANOUT}"))

    # spare flops, exempt from the chains only when every input is tied off
    drivers = defaultdict(list)
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst != "PIN" and masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net].append((inst, pin))
    spares = set()
    spare_faults = []
    for cluster in spare_list["clusters"]:
        for spare in cluster["spares"]:
            name = spare["inst"]
            if spare["master"] not in SCAN_FLOPS + PLAIN_FLOPS:
                continue
            if name not in components:
                spare_faults.append(f"spare {name} is not in the layout")
                continue
            master = components[name]["master"]
            pins = [p for p, d in masters[master]["pins"].items() if d == "INPUT" and p in ("D", "SCD", "SCE", "CLK", "RESET_B")]
            if master != spare["master"] or "CLK" not in pins:
                spare_faults.append(f"spare {name} is {master}, listed as {spare['master']}")
                continue
            untied = untied_pins(cluster, name, pins, net_of, drivers)
            if untied:
                spare_faults.append(f"spare {name} is not tied off ({'; '.join(untied[:2])})")
            else:
                spares.add(name)

    # scan chains
    flops = {n for n, c in cells.items() if c["master"] in SCAN_FLOPS and n not in spares}
    plain_flops = [n for n, c in cells.items() if c["master"] in PLAIN_FLOPS and n not in spares]

    def domain(inst):
        return source_port(net_of.get((inst, "CLK")), through_gates=True)[0]

    def next_elements(net, depth=0):
        """Scan data pins, lockup latches and scan outputs that a net reaches through buffers."""
        found = []
        if depth > 32:
            return found
        for inst, pin in loads(net):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif inst != "PIN" and components[inst]["master"] in SCAN_FLOPS and pin == "SCD":
                found.append((inst, pin))
            elif inst != "PIN" and components[inst]["master"] == LOCKUP and pin == "D":
                found.append((inst, pin))
            elif is_repeater(inst) and output_net(inst):
                found.extend(next_elements(output_net(inst), depth + 1))
        return found

    chains = []
    seen = set()
    faults = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        start = design.pins.get(port, {}).get("net")
        if not start:
            faults.append(f"{port} is not connected")
            continue
        length = 0
        previous_domain = None
        lockups = 0
        last = None
        net = start
        ended = None
        for _ in range(len(flops) + CHAINS * 4):
            reached = next_elements(net)
            if len(reached) != 1:
                faults.append(f"chain {index} forks or breaks after {length} flops ({len(reached)} sinks)")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                ended = pin
                break
            if components[inst]["master"] == LOCKUP:
                lockups += 1
                previous_domain = "latch"
                net = net_of.get((inst, "Q"))
                continue
            if inst in seen:
                faults.append(f"{plain(inst)} is stitched twice")
                break
            seen.add(inst)
            this_domain = domain(inst)
            if previous_domain == "apb_clk" and this_domain == "clk":
                faults.append(f"chain {index} passes from apb_clk to clk at {plain(inst)} without a lockup latch")
            previous_domain = this_domain
            length += 1
            last = inst
            net = net_of.get((inst, "Q"))
            if not net:
                faults.append(f"{plain(inst)} has no Q net")
                break
        if ended != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {ended}")
        if last and re.search(r"stage1", plain(last)):
            faults.append(f"chain {index} ends on the synchronizer stage {plain(last)}")
        chains.append((index, length, lockups))
    unstitched = flops - seen
    if unstitched:
        faults.append(f"{len(unstitched)} scan flops on no chain, such as {plain(sorted(unstitched)[0])}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flip-flops without scan, such as {plain(plain_flops[0])}")
    lengths = [c[1] for c in chains]
    if len(chains) == CHAINS and max(lengths) - min(lengths) > 1:
        faults.append(f"lengths {min(lengths)} to {max(lengths)}")
    if expected is not None:
        if sorted(expected) != list(range(CHAINS)):
            faults.append(f"the chain report gives chains {sorted(expected)}")
        faults.extend(f"chain {index} has {length} flops, the chain report gives {expected[index]}"
                      for index, length, _ in chains if index in expected and length != expected[index])
    faults = spare_faults + faults
    check.report("scan_chains", not faults and len(chains) == CHAINS,
                 "; ".join(faults[:5]) if faults else
                 f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(c[2] for c in chains)} lockup latches, "
                 f"{len(flops)} scan flops, {len(spares)} spare flops tied off"
                 + (", lengths as the chain report gives" if expected is not None else ""))
    for index, length, lockups in chains:
        print(f"  chain {index}: {length} flops, {lockups} lockup latches")

    # every register but a spare clocked from clk or apb_clk
    registers = sorted(n for n, c in cells.items() if c["master"] in SCAN_FLOPS + PLAIN_FLOPS + (LOCKUP,) and n not in spares)
    clocks = defaultdict(int)
    unclocked = []
    for inst in registers:
        pin = "GATE_N" if components[inst]["master"] == LOCKUP else "CLK"
        port = source_port(net_of.get((inst, pin)), through_gates=True)[0]
        clocks[port] += 1
        if port not in ("clk", "apb_clk"):
            unclocked.append(f"{plain(inst)} clocked from {plain(net_of.get((inst, pin)) or 'nothing')}")
    check.report("register_clocks", bool(registers) and not unclocked,
                 f"{len(unclocked)} registers off the clock ports, such as {'; '.join(unclocked[:3])}" if unclocked else
                 ", ".join(f"{clocks[p]} on {p}" for p in ("clk", "apb_clk")))

    # routing layers
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    layer_faults = []
    if max_layer != "TopMetal1":
        layer_faults.append(f"MAX_ROUTING_LAYER is {max_layer}")
    for layer in re.findall(r"-signal\s+\w+-(\w+)|-clock\s+\w+-(\w+)", fastroute):
        top = layer[0] or layer[1]
        if top in order and order.index(top) > order.index("TopMetal1"):
            layer_faults.append(f"global routing reaches {top}")
    if any("TopMetal2" in line.split("#")[0] for line in pdn.splitlines()):
        layer_faults.append("the grid script names TopMetal2")
    used = design.special_layers | design.route_layers | {p["layer"] for p in design.pins.values() if p["layer"]}
    if "TopMetal2" in used:
        layer_faults.append("the DEF has shapes on TopMetal2")
    check.report("routing_layers", not layer_faults,
                 "; ".join(layer_faults) if layer_faults else f"top {max_layer}, layers in use {', '.join(sorted(used))}")

    failed = sum(1 for r in check.results if not r)
    print(f"check_floorplan: {len(check.results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
