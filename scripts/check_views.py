#!/usr/bin/env python3
"""Check the hand-off views: their contents, and port timing of the block from them alone."""
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_port_slack import order, port_slack, shift_budget  # noqa: E402

CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
SUPPLY_LAYER = "TopMetal1"
FREE_LAYERS = ["TopVia2", "TopMetal2"]
# Obstructions cover each layer but for cut-outs that reach at most this far (um) past a pin.
CLEARANCE = 2.0
DATE = re.compile(r"\b(19|20)\d\d[-/.](0\d|1[0-2])[-/.]\d\d\b|\b\d\d:\d\d:\d\d\b"
                  r"|\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun)\w* +(Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b")
ABSOLUTE_PATH = re.compile(r"(^|[\s\"'(=])/(opt|work|var|tmp|home|root|usr|mnt)/")


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail=""):
        print(f"CHECK {name:<22} {'PASS' if ok else 'FAIL'}  {detail}".rstrip())
        if not ok:
            self.failed.append(name)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def parse_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "",
                      "shapes": sorted(shapes)}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[:1] == ["RECT"]:
            obstructions[layer].append(tuple(float(value) for value in words[1:5]))
    layers = set(re.findall(r"^\s*LAYER (\S+) ;", text, re.M))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions, layers


def parse_def_pins(path):
    text = path.read_text(errors="replace")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for entry in re.split(r"\n(?=\s*- )", section.strip()):
        name = re.match(r"\s*- (\S+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            raise ValueError(f"pin {name}: only placed pins in orientation N are read")
        x, y = float(place.group(1)), float(place.group(2))
        shapes = []
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x0, y0, x1, y1 = (float(value) for value in box)
            shapes.append((layer, ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return die, pins


def drawn_layers(path):
    """Metal layers that the layout's wiring uses, and Metal1 of the cells."""
    text = path.read_text(errors="replace")
    layers = {"Metal1"} if re.search(r"^COMPONENTS [1-9]", text, re.M) else set()
    for section in re.findall(r"^(?:SPECIAL)?NETS \d+ ;\n(.*?)^END (?:SPECIAL)?NETS", text, re.M | re.S):
        layers |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (\w*Metal\w*)", section))
    return layers


def liberty_summary(path):
    text = path.read_text(errors="replace")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?([^\")\s]+)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M))
    return {"library": library and library.group(1), "cell": cell and cell.group(1),
            "voltage": voltage and float(voltage.group(1)), "temperature": temperature and float(temperature.group(1)),
            "pins": pins, "text": text}


def spef_instances(path):
    """Instances that a SPEF connects, by name without escapes."""
    names, found = {}, set()
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*I "):
                found.add(line.split()[1].rsplit(":", 1)[0])
            elif line.startswith("*") and not found and re.match(r"\*\d+ ", line):
                number, name = line.split(None, 1)
                names[number] = name.strip().replace("\\", "")
    return {names.get(name, name.replace("\\", "")) for name in found}


def netlist_instances(text):
    return {name.replace("\\", "") for name in re.findall(r"^\s*[A-Za-z]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)}


def same_shapes(first, second):
    return len(first) == len(second) and all(
        a[0] == b[0] and all(abs(p - q) < 0.0015 for p, q in zip(a[1], b[1])) for a, b in zip(first, second))


def wrapper(design, pins):
    """A top of two lines that passes every signal pin of the block to a port of its own name."""
    buses = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"], "inout")
        entry = buses.setdefault(base, {"direction": direction, "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    ports = []
    for base, entry in sorted(buses.items()):
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        ports.append(f"{entry['direction']}{width} {base}")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    return (f"module {design}_top ({', '.join(ports)});\n"
            f"  {design} block ({connections}); endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--timed", nargs="+",
                        help="modes timed from the views, one for each grade (default: the first of --modes)")
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "FILES"))
    parser.add_argument("--timer", required=True, help="command that runs a Tcl file with the views read")
    parser.add_argument("--figures", required=True, type=Path, help="figures.json of compare_port_slack.py")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--optimistic-ps", type=float, default=15.0,
                        help="largest slack the views may show above the sign-off's")
    parser.add_argument("--pessimistic-ps", type=float, default=50.0,
                        help="largest slack the views may show below the sign-off's")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--bad", choices=["corner", "budget"],
                        help="time with the other corner's model, or with a budget one period late")
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    report = Report()
    views, design = args.views, args.design
    corner_libs = dict(args.libs)
    lef_path = views / f"{design}.lef"
    liberty = {corner: views / f"{design}_{corner}.lib" for corner in CORNERS}
    sdcs = {(mode, corner): views / f"{design}_{mode}_{corner}.sdc" for mode in args.modes for corner in CORNERS}
    text_views = [lef_path, *liberty.values(), *sdcs.values()]
    built = [views / f"{design}.v", *(views / f"{design}_{corner}.spef" for corner in CORNERS)]

    missing = [str(path) for path in [*text_views, *built, args.layout, args.tech_lef, args.figures]
               if not path.is_file()]
    report.check("files", not missing, "missing " + ", ".join(missing) if missing else f"{len(text_views)} text views")
    if missing:
        print("VIEWS FAIL")
        return 1

    # abstract against the placed pins
    size, lef_pins, obstructions, lef_layers = parse_lef(lef_path)
    die, def_pins = parse_def_pins(args.layout)
    report.check("lef_size", size is not None and abs(size[0] - (die[2] - die[0])) < 0.001
                 and abs(size[1] - (die[3] - die[1])) < 0.001, f"{size} against the die {die}")
    unequal = sorted(name for name in set(lef_pins) | set(def_pins)
                     if name not in lef_pins or name not in def_pins
                     or not same_shapes(lef_pins[name]["shapes"], def_pins[name]["shapes"]))
    report.check("lef_pins", not unequal, f"{len(unequal)} pins differ from the layout, first {unequal[:3]}"
                 if unequal else f"{len(lef_pins)} pins with the layers and shapes of the layout")
    off_edge = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")
                      and not any(box[0] <= 0.001 or box[1] <= 0.001 or box[2] >= size[0] - 0.001
                                  or box[3] >= size[1] - 0.001 for _, box in pin["shapes"]))
    report.check("lef_edges", not off_edge, f"off the edge: {off_edge[:5]}" if off_edge else "every signal pin on an edge")
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supplies.values() for layer, _ in pin["shapes"]}
    report.check("lef_supplies", set(supplies) == {"VDD", "VSS"} and supplies["VDD"]["use"] == "POWER"
                 and supplies["VSS"]["use"] == "GROUND" and supply_layers == {SUPPLY_LAYER},
                 ", ".join(f"{name} {pin['use']} {len(pin['shapes'])} straps" for name, pin in sorted(supplies.items()))
                 + f" on {sorted(supply_layers)}")
    area = (die[2] - die[0]) * (die[3] - die[1])
    cover = {layer: sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / area
             for layer, boxes in obstructions.items()}
    cut_out = {layer: sum((box[2] - box[0] + 2 * CLEARANCE) * (box[3] - box[1] + 2 * CLEARANCE)
                          for pin in lef_pins.values() for pin_layer, box in pin["shapes"] if pin_layer == layer) / area
               for layer in obstructions}
    covering = [pin_layer for name, pin in lef_pins.items() for pin_layer, box in pin["shapes"]
                if any(overlap(box, other) for other in obstructions.get(pin_layer, []))]
    drawn = drawn_layers(args.layout)
    report.check("lef_obstructions", sorted(obstructions) == sorted(drawn)
                 and all(1 - cover[layer] <= cut_out[layer] + 1e-9 for layer in cover)
                 and not covering and not lef_layers & set(FREE_LAYERS),
                 f"drawn {' '.join(sorted(drawn))}; covered " + " ".join(f"{layer} {cover[layer]:.3f}" for layer in sorted(cover))
                 + (f"; {len(covering)} pin shapes under obstructions" if covering else "")
                 + (f"; {sorted(lef_layers & set(FREE_LAYERS))} used" if lef_layers & set(FREE_LAYERS) else ""))

    # timing models
    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for corner, (voltage, temperature) in CORNERS.items():
        summary = liberty_summary(liberty[corner])
        problems = []
        if summary["library"] != f"{design}_{corner}" or summary["cell"] != design:
            problems.append(f"library {summary['library']} cell {summary['cell']}")
        if summary["voltage"] != voltage or summary["temperature"] != temperature:
            problems.append(f"{summary['voltage']} V {summary['temperature']} C")
        if summary["pins"] != signal_pins:
            problems.append(f"{len(summary['pins'] ^ signal_pins)} pins differ from the LEF")
        report.check(f"liberty_{corner}", not problems, "; ".join(problems) or
                     f"{summary['library']}, {voltage} V, {temperature:g} C, {len(summary['pins'])} pins")

    # constraints, netlist and parasitics
    for (mode, corner), path in sdcs.items():
        text = path.read_text()
        leftovers = [word for word in ("at_mean_arrival", "-reference_pin", "/opt/signoff", "source ") if word in text]
        report.check(f"sdc_{mode}_{corner}", text.startswith("# Generated by") and not leftovers,
                     f"still holds {leftovers}" if leftovers else "plain SDC, generated")
    netlist = built[0].read_text(errors="replace")
    instances = netlist_instances(netlist)
    problems = [] if re.search(rf"^module {re.escape(design)}\b", netlist, re.M) else [f"no module {design}"]
    for corner in CORNERS:
        spef = views / f"{design}_{corner}.spef"
        found = re.search(r'^\*DESIGN "([^"]+)"', spef.open().read(4096), re.M)
        if not found or found.group(1) != design:
            problems.append(f"{spef.name} is not of {design}")
        absent = sorted(spef_instances(spef) - instances)
        if absent:
            problems.append(f"{len(absent)} instances of {spef.name} not in the netlist, first {absent[:2]}")
    report.check("netlist_spef", not problems, "; ".join(problems) or
                 f"{len(instances)} instances, every one that the SPEF of {', '.join(CORNERS)} connects")
    unsteady = [f"{path.name}: {found.group(0).strip()}" for path in text_views
                for pattern in (DATE, ABSOLUTE_PATH) for found in [pattern.search(path.read_text(errors="replace"))]
                if found]
    report.check("deterministic", not unsteady, "; ".join(unsteady[:3]) if unsteady
                 else "no date, time or absolute path in the text views")

    # the block from its views alone, against the project's figures
    figures = json.loads(args.figures.read_text())
    (args.work / f"{design}_top.v").write_text(wrapper(design, lef_pins))
    timed = args.timed or args.modes[:1]
    for timing_mode, corner in ((mode, corner) for mode in timed for corner in CORNERS):
        model = liberty["fast" if corner == "slow" else "slow"] if args.bad == "corner" else liberty[corner]
        sdc = sdcs[(timing_mode, corner)]
        if args.bad == "budget":
            changed = shift_budget(sdc, args.work / f"late_budget_{timing_mode}_{corner}.sdc")
            sdc = args.work / f"late_budget_{timing_mode}_{corner}.sdc"
            print(f"bad input: {changed} one period later in {sdc}")
        if args.bad == "corner":
            print(f"bad input: {model.name} for the {corner} corner")
        environment = {"CHECK_LEFS": f"{args.tech_lef} {lef_path}", "CHECK_LIBS": f"{corner_libs[corner]} {model}",
                       "CHECK_NETLISTS": str(args.work / f"{design}_top.v"), "CHECK_TOP": f"{design}_top",
                       "CHECK_SDC": str(sdc)}
        result = port_slack(args.timer, args.work / f"timing_{timing_mode}_{corner}.log", environment, args.timeout)
        if isinstance(result, str):
            report.check(f"timing {timing_mode} {corner}", False, result)
            continue
        expected = figures.get(timing_mode, {}).get(corner, {})
        rows = []
        above = below = 0.0
        compared = 0
        for key in sorted(expected, key=lambda key: order(key.split("/"))):
            ours = expected[key]
            theirs = result.get(tuple(key.split("/")), "absent")
            if ours is None and theirs is None:
                continue
            if not isinstance(ours, float) or not isinstance(theirs, float):
                rows.append(f"{key} sign-off {ours} views {theirs}")
                continue
            difference = theirs - ours
            print(f"  {timing_mode:<9} {corner:<5} {key:<26} sign-off {ours:9.4f}  views {theirs:9.4f}  {difference * 1000:8.2f} ps")
            if key.startswith("bound/"):
                continue
            compared += 1
            above, below = max(above, difference * 1000), max(below, -difference * 1000)
        report.check(f"timing {timing_mode} {corner}", compared > 0 and above <= args.optimistic_ps and below <= args.pessimistic_ps
                     and not rows, f"{compared} port figures, views up to {above:.2f} ps above and {below:.2f} ps below"
                     f" the sign-off (limits {args.optimistic_ps:g} and {args.pessimistic_ps:g})"
                     + ("; " + "; ".join(rows) if rows else ""))
    print("NOTE bound/ rows: a port path bounded by set_max_delay -ignore_clock_latency is timed from the views "
          "with the model's clock latency inside it, so these are shown and not compared")
    for mode in args.modes:
        if mode not in timed:
            print(f"NOTE {mode}: not timed from the views; the Liberty models are written in {args.modes[0]} mode")

    print("VIEWS " + ("FAIL: " + ", ".join(report.failed) if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
