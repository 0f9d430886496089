#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import assign  # noqa: E402
import cut  # noqa: E402
import layout  # noqa: E402
import liberty  # noqa: E402
import logic  # noqa: E402
import mapping  # noqa: E402
import netlist as verilog  # noqa: E402
import scan  # noqa: E402

def kit_folder(name, parent, below):
    # the kit's folders come from the environment, as in the rest of the flow: PLATFORM_DIR and
    # SRAM_DIR, else FLOW_HOME and PDK_ROOT with the kit's own layout below them
    if os.environ.get(name):
        return os.environ[name]
    if os.environ.get(parent):
        return os.path.join(os.environ[parent], below)
    sys.exit(f"patch: set {name} or {parent}")


PLATFORM = kit_folder("PLATFORM_DIR", "FLOW_HOME", "platforms/ihp-sg13g2")
SRAM = kit_folder("SRAM_DIR", "PDK_ROOT", "ihp-sg13g2/libs.ref/sg13g2_sram")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
DEFAULT_LIBERTY = [f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib"] + \
    [f"{SRAM}/lib/{macro}_slow_1p08V_125C.lib" for macro in MACROS]
DEFAULT_LEF = [f"{PLATFORM}/lef/sg13g2_stdcell.lef"] + [f"{SRAM}/lef/{macro}.lef" for macro in MACROS]


class EcoError(Exception):
    pass


def arguments(argv):
    parser = argparse.ArgumentParser(description="Patch a routed base onto spare cells.")
    parser.add_argument("--eco", required=True, help="name of the change, used in new net names")
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True, help="placed base DEF; its path goes into the change list")
    parser.add_argument("--def", dest="extra_defs", action="append", default=[],
                        help="further DEF read for positions only")
    parser.add_argument("--spares", required=True, help="spare list (spares.json)")
    parser.add_argument("--new", help="new synthesized netlist")
    parser.add_argument("--insert", action="append", default=[], metavar="KIND:INST/PIN")
    parser.add_argument("--map-run", help="command that maps the patch onto the spare kinds")
    parser.add_argument("--mapped", help="use this mapped patch in place of running the mapper")
    parser.add_argument("--liberty", action="append")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--constant", action="append", default=["scan_en=0", "test_mode=0"],
                        help="input held in functional mode, NAME=0|1")
    parser.add_argument("--ignore-output", action="append", default=["scan_out"],
                        help="output port left out of the comparison")
    parser.add_argument("--out", required=True, help="folder for the change list, report and patch files")
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--no-stitch", action="store_true", help="leave new spare flops out of the scan chains")
    parser.add_argument("--scan-delay", action="append", default=[], metavar="REGISTER",
                        help="a spare delay cell ahead of this new flop's scan input, for hold in shift")
    return parser.parse_args(argv)


def log(message):
    print(f"eco: {message}", file=sys.stderr, flush=True)


def read_cells(paths, netlists):
    wanted = {instance.cell for module in netlists for instance in module.instances.values()}
    wanted |= {mapping.PREFIX + kind for kind in mapping.SPARE_GATES + ["sdfrbp_1", "tielo", "tiehi", "dlygate4sd3_1"]}
    cells = liberty.read(paths, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        raise EcoError(f"no Liberty cell for {', '.join(missing[:8])}")
    return cells


def clusters_above_metal3(def_path, spare_data):
    """Clusters whose tie-low net reaches Metal4 or above: a spare that leaves such a net would make the
    router rebuild it on held layers, so these clusters give up no spare."""
    with open(def_path) as handle:
        text = handle.read()
    start, end = text.find("\nNETS"), text.find("END NETS")
    if start < 0 and end < 0:
        return set()
    if start < 0 or end < 0:
        raise EcoError(f"{def_path} has a broken NETS section")
    tie = {cluster["tielo"]["net"]: cluster["name"] for cluster in spare_data["clusters"]}
    blocked = set()
    for chunk in text[start:end].split(" ;"):
        match = re.search(r"- (\S+) ", chunk)
        if match and match.group(1) in tie and re.search(r"\b(Via3|Metal4|Via4|Metal5|TopVia\d|TopMetal\d)\b", chunk):
            blocked.add(tie[match.group(1)])
    return blocked


def nets_on_held_layers(def_path):
    """Nets whose wiring reaches Via3 or above, or that have a non-default rule or a block pin: the
    route can't lay them again whole, so a new piece must join their held wiring at a pin."""
    with open(def_path) as handle:
        text = handle.read()
    start, end = text.find("\nNETS"), text.find("END NETS")
    if start < 0 and end < 0:
        return set()
    found = set()
    for chunk in text[start:end].split(" ;"):
        match = re.search(r"- (\S+) ", chunk)
        if match and re.search(r"\b(Via3|Metal4|Via4|Metal5|TopVia\d|TopMetal\d|NONDEFAULTRULE)\b|\( PIN ", chunk):
            found.add(match.group(1).replace("\\", ""))
    return found


def constants(options):
    table = {}
    for text in options.constant:
        name, _, value = text.partition("=")
        if value not in ("0", "1"):
            raise EcoError(f"bad --constant {text}")
        table[name] = int(value)
    return table


def logic_patch(options, base_model, new_model, out, report):
    solver = logic.Solver(options.timeout_ms)
    try:
        prover = logic.Prover(base_model, new_model, solver)
        start = time.time()
        base_values, new_values, equal = logic.sweep(prover)
        log(f"sweep: {equal} new nets proved equal to base nets in {time.time() - start:.0f} s")
        ignored = tuple(options.ignore_output)
        new_model.outputs = [bit for bit in new_model.outputs if bit.split("[")[0] not in ignored]
        patch = cut.compare(prover, log=log)
        cut.extract(prover, patch)
        cut.pair_complements(prover, patch, new_values, (1 << 2048) - 1)
        equal_nets = {}
        added_outputs = set()
        for name in patch.added:
            instance = new_model.netlist.instances[name]
            for pin in new_model.cells[instance.cell].outputs():
                if instance.pins.get(pin):
                    added_outputs.add(new_model.net(instance.pins[pin][0]))
        cut_signals = [net for net in patch.inputs if net not in added_outputs]
        cut_signals += [target.new_net for target in patch.targets
                        if prover.is_cut(target.new_net) and target.new_net not in patch.constants
                        and target.new_net not in cut_signals]
        # one tap for each class, so a base net never takes two new loads
        representative = {}
        first_of_class = {}
        for net in cut_signals:
            cut_class = prover.class_of["n"][new_model.canonical[net]]
            representative[net] = first_of_class.setdefault(cut_class, net)
        for net in first_of_class.values():
            equal_nets[net] = logic.equal_candidates(prover, base_values, new_values, net)
            if not equal_nets[net]:
                raise EcoError(f"patch input {net} lost its proof against every base net")
        report["representative"] = representative
        report["proofs"] = prover.proofs
        report["undecided"] = prover.undecided
        report["sweep_equal"] = equal
        return patch, equal_nets, added_outputs
    finally:
        solver.close()


def enable_holds(module, patch, new_model, structural, cells, width=4096):
    """Changed registers whose new next state is their own output while one patch input is at one
    value: {register: (output net, select net, value that passes new data, own output net)}.

    Synthesis puts a register's enable, often a late handshake, in the last gate ahead of D, and
    mapping for area sinks it deep into the patch, so such an output is mapped without it and a
    spare mux2_1 takes the enable last. The mapping check proves the result."""
    model = logic.Model(verilog.parse(structural)["eco_patch"], cells)
    mask = (1 << width) - 1
    patterns = logic.Patterns(width, seed=7)
    holds = {}
    for target in patch.targets:
        if target.kind != "pin" or target.pin != "D" or target.new_net not in module.outputs:
            continue
        own = new_model.registers[target.owner].pins.get("Q")
        if own not in module.inputs:
            continue
        output, own_local = module.outputs[target.new_net], module.inputs[own]
        for net, local in module.inputs.items():
            for value in (1, 0) if net != own else ():
                def tied(key, level):
                    return (mask if level else 0) if key == ("in", local) else patterns(key)
                held = model.simulate(lambda key: tied(key, 1 - value), width)
                passed = model.simulate(lambda key: tied(key, value), width)
                if held[model.net(output)] == held[model.net(own_local)] and \
                        passed[model.net(output)] != passed[model.net(own_local)]:
                    holds[target.owner] = (target.new_net, net, value, own)
                    break
            if target.owner in holds:
                break
    return holds


def map_patch(options, cells, new_model, patch, out, capacity):
    module = mapping.PatchModule(new_model, patch)
    note = "generated by scripts/eco/patch.py"
    structural_path = os.path.join(out, f"{options.eco}_patch.v")
    rtl_path = os.path.join(out, f"{options.eco}_patch_rtl.v")
    mapped_path = os.path.join(out, f"{options.eco}_mapped.v")
    structural = module.structural(note)
    with open(structural_path, "w") as handle:
        handle.write(structural)
    holds = enable_holds(module, patch, new_model, structural, cells) if patch.gates else {}
    with open(rtl_path, "w") as handle:
        handle.write(module.expressions(note, {net: (select, value) for net, select, value, _ in holds.values()}))
    local_holds = [(module.outputs[net], module.inputs[select], module.inputs[own], value)
                   for net, select, value, own in holds.values()]
    for register in holds:
        log(f"mapping: {register} keeps its enable last, on a spare mux2_1")
    if not patch.gates:
        return module, None, None, None
    if options.mapped:
        candidates = [options.mapped]
    else:
        if not options.map_run:
            raise EcoError("the patch holds logic, so --map-run or --mapped is needed")
        candidates = []
        for index, kinds in enumerate(mapping.VARIANTS):
            path = os.path.join(out, f"{options.eco}_mapped_{index}.v")
            try:
                mapping.run_mapper(options.map_run, rtl_path, path, options.liberty[0],
                                   log_path=os.path.join(out, f"{options.eco}_map_{index}.log"), kinds=kinds)
            except mapping.MappingError as error:
                if index == 0:
                    raise
                log(f"mapping variant {index} failed: {error}")
                continue
            if local_holds:
                with open(path) as handle:
                    text = mapping.hold_muxes(handle.read(), local_holds)
                with open(path, "w") as handle:
                    handle.write(text)
            candidates.append(path)
    best = None
    for path in candidates:
        with open(path) as handle:
            text = handle.read()
        differing, method, size = mapping.check(structural, text, cells)
        if differing:
            raise EcoError(f"mapped patch {path} differs from the patch at {', '.join(differing)} ({method})")
        count = mapping.clusters_needed(verilog.parse(text)["eco_patch"], capacity)
        log(f"mapped patch {path}: {count[1]} cells, {count[0]} clusters at least, "
            f"matches the patch ({method}, {size})")
        if best is None or count < best[0]:
            best = (count, path, text, method)
    _, chosen, mapped_text, method = best
    if chosen != mapped_path:
        with open(mapped_path, "w") as handle:
            handle.write(mapped_text)
    mapped_module, mapped_model = mapping.mapped_cells(mapped_text, cells)
    if holds and not options.mapped:
        method += "; enable last on a spare mux2_1 for " + ", ".join(sorted(holds))
    return module, mapped_module, mapped_model, method


def build_items(work, module, mapped_module, mapped_model, patch, new_model, equal_nets, representative,
                mode_free=None):
    input_signal = {local: representative.get(net, net) for net, local in module.inputs.items()}
    output_signal = {local: net for net, local in module.outputs.items()}
    constant_nets = {}
    if mapped_model is not None:
        for net, node in mapped_model.nodes.items():
            if node[0] == "const":
                constant_nets[net] = node[1]
            elif node[0] == "gate" and node[1][0] == "const":
                constant_nets[net] = node[1][1]

    def signal_of(local):
        net = mapped_model.net(local)
        if net in constant_nets:
            return f"const:{constant_nets[net]}"
        for port in mapped_module.port_order:
            if mapped_model.net(port) == net:
                if port in input_signal:
                    return input_signal[port]
        for port in mapped_module.port_order:
            if mapped_model.net(port) == net and port in output_signal:
                return output_signal[port]
        return f"m:{net}"

    flops = {}
    for name in patch.added:
        item = assign.Item(name, "sdfrbp_1", "flop")
        item.rename = name
        instance = new_model.netlist.instances[name]
        for pin in new_model.cells[instance.cell].outputs():
            if instance.pins.get(pin):
                if pin != "Q":
                    raise EcoError(f"added register {name} uses {pin}; only Q is carried over")
                item.outputs["Q"] = new_model.net(instance.pins[pin][0])
        flops[name] = item

    def target_signal(target):
        net = target.new_net
        if net in patch.constants:
            return f"const:{patch.constants[net]}"
        if net in module.outputs:
            return signal_of(module.outputs[net])
        return representative.get(net, net)

    if mapped_module is not None:
        for instance in mapped_module.instances.values():
            kind = instance.cell[len(mapping.PREFIX):]
            if kind in ("tielo", "tiehi"):
                continue
            cell = mapped_model.cells[instance.cell]
            item = assign.Item(f"patch {instance.name}", kind, "gate")
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                if pin in cell.outputs():
                    item.outputs[pin] = signal_of(bits[0])
                else:
                    item.inputs[pin] = signal_of(bits[0])
            work.add_item(item)
    for name, item in flops.items():
        for target in patch.targets:
            if target.kind == "flop" and target.owner == name:
                item.inputs[target.pin] = target_signal(target)
        work.add_item(item)
    for target in patch.targets:
        signal = target_signal(target)
        if target.kind == "pin":
            work.add_base_sink(signal, target.owner, target.pin)
        elif target.kind == "port":
            work.add_port_sink(signal, target.owner)
    clock_like = set()
    clocks = set()
    for target in patch.targets:
        if target.pin in ("CLK", "RESET_B"):
            clock_like.add(target_signal(target))
        if target.pin == "CLK":
            clocks.add(target_signal(target))
    for signal in list(work.sinks):
        if signal.startswith("const:"):
            work.set_constant(signal, int(signal[6:]))
        elif signal in equal_nets:
            nets = equal_nets[signal]
            if signal in clock_like and mode_free is not None:
                nets = mode_free(signal, nets)
            work.set_tap(signal, nets, signal in clock_like, signal in clocks)
        elif signal not in work.sources:
            raise EcoError(f"patch signal {signal} has no source")


def mode_free_check(prover, facts):
    """Clock and reset taps must equal their new nets in every mode, scan_en and test_mode free."""
    results = facts.setdefault("mode_free", {})

    def check(signal, nets):
        kept = [net for net in nets if prover.prove(net, signal, retry=False)]
        results[signal] = (len(nets), len(kept))
        if not kept:
            raise EcoError(f"no base net equals {signal} in every mode (scan_en and test_mode free)")
        return kept
    return check


def scan_enable_nets(base_model, prover):
    """Nets of the scan_en tree, each proved equal to the port with every input free."""
    found = []
    stack = [(base_model.net("scan_en"), 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if not inverted:
            found.append(net)
        for sink in base_model.loads.get(net, []):
            if sink[0] == "port":
                continue
            instance = base_model.netlist.instances[sink[0]]
            if not scan.PASS_CELL.match(instance.cell):
                continue
            output = base_model.cells[instance.cell].outputs()[0]
            step = 1 if scan.INVERTING_CELL.match(instance.cell) else 0
            stack.append((base_model.netlist_pin_net(sink[0], output), inverted ^ step))
    proved = [net for net in found if prover.prove(net, "scan_en", retry=False)]
    if not proved:
        raise EcoError("no net of the base proved equal to scan_en")
    return proved


def stitch(work, base_model, prover, facts, delayed=()):
    """Each new flop into a currently shortest chain, at a clk hop near it, with its scan enable tapped."""
    flops = {item.spare["inst"]: item for item in work.items if item.role == "flop"}
    if not flops:
        return
    chains = scan.Chains(base_model)
    before = {chain: chains.summary(chain) for chain in chains.chains}
    choices = scan.plan(chains, sorted(flops), lambda name: flops[name].position,
                        lambda instance, pin: work.placement.pin_position(instance, pin))
    enable_nets = scan_enable_nets(base_model, prover)
    added = {}
    for choice in choices:
        item = flops[choice["flop"]]
        spare = item.spare["inst"]
        if "Q" not in item.outputs:
            raise EcoError(f"new flop {item.name} has no Q output to carry the chain on")
        output = work.net_of[item.outputs["Q"]]
        name = item.rename or spare
        scan_input = choice["net"]
        if name in delayed or name.split("$")[0] in delayed:
            delay = work.spares.take("dlygate4sd3_1", item.position, f"scan hold of {name}")
            scan_input = f"eco_{work.eco}_n{len(work.new_nets)}"
            work.new_nets.append(scan_input)
            work.connect.append({"inst": delay["inst"], "pin": "A", "net": choice["net"]})
            work.connect.append({"inst": delay["inst"], "pin": "X", "net": scan_input})
            work.cells.append({"inst": delay["inst"], "kind": "dlygate4sd3_1", "cluster": delay["cluster"],
                               "nearest_cluster": delay.get("nearest_cluster", "-"),
                               "distance_um": round(layout.distance(delay["position"], item.position), 1),
                               "role": "scan delay"})
            choice["delay"] = delay["inst"]
        work.connect.append({"inst": spare, "pin": "SCD", "net": scan_input})
        scan_output = output
        if choice["after"] in delayed or choice["after"].split("$")[0] in delayed:
            delay = work.spares.take("dlygate4sd3_1", item.position, f"scan hold of {choice['after']}")
            scan_output = f"eco_{work.eco}_n{len(work.new_nets)}"
            work.new_nets.append(scan_output)
            work.connect.append({"inst": delay["inst"], "pin": "A", "net": output})
            work.connect.append({"inst": delay["inst"], "pin": "X", "net": scan_output})
            work.cells.append({"inst": delay["inst"], "kind": "dlygate4sd3_1", "cluster": delay["cluster"],
                               "nearest_cluster": delay.get("nearest_cluster", "-"),
                               "distance_um": round(layout.distance(delay["position"], item.position), 1),
                               "role": "scan delay"})
            choice["delay_after"] = delay["inst"]
        work.connect.append({"inst": choice["after"], "pin": "SCD", "net": scan_output})
        work.added_loads[choice["net"]] = work.added_loads.get(choice["net"], 0) + 1
        work.removed_loads[choice["net"]] = work.removed_loads.get(choice["net"], 0) + 1
        light = [net for net in enable_nets
                 if base_model.load_count(net) + work.added_loads.get(net, 0) <= assign.TAP_LOAD_LIMIT]
        if not light:
            raise EcoError("every net of the scan_en tree is at its load limit")
        enable = min(light, key=lambda net: (work.net_distance(net, item.position), net))
        work.connect.append({"inst": spare, "pin": "SCE", "net": enable})
        work.added_loads[enable] = work.added_loads.get(enable, 0) + 1
        choice["name"] = name
        choice["spare"] = spare
        choice["scan_enable"] = enable
        added[choice["chain"]] = added.get(choice["chain"], 0) + 1
    after = {chain: chains.summary(chain, added.get(chain, 0)) for chain in chains.chains}
    lengths = [entry["length"] for entry in after.values()]
    if max(lengths) - min(lengths) > 1:
        raise EcoError(f"chain lengths {lengths} are more than one flop apart")
    facts["stitch"] = {"choices": choices, "before": before, "after": after, "enable_nets": len(enable_nets)}
    work.stitch = choices


def chain_report(path, after):
    def escaped(name):
        return name.replace("[", "\\[").replace("]", "\\]")
    with open(path, "w") as handle:
        for chain, entry in sorted(after.items()):
            handle.write(f"chain {chain} length {entry['length']} apb_clk {entry['apb_clk']} clk {entry['clk']} "
                         f"lockup {entry['lockup']} first {escaped(entry['first'])} last {escaped(entry['last'])}\n")


def insert_cells(work, requests, base_model):
    for request in requests:
        kind, _, where = request.partition(":")
        instance, _, pin = where.rpartition("/")
        if not kind or not instance or not pin:
            raise EcoError(f"bad --insert {request}, expected KIND:INST/PIN")
        cell = base_model.cells.get(mapping.PREFIX + kind)
        if cell is None or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            raise EcoError(f"--insert takes a one-input spare kind, not {kind}")
        old = base_model.netlist_pin_net(instance, pin)
        if old is None:
            raise EcoError(f"{instance}/{pin} is not a connected pin of the base")
        if (instance, pin) not in base_model.loads.get(old, []):
            raise EcoError(f"{instance}/{pin} is not an input pin")
        point = work.endpoint_position(("base", instance, pin))
        spare = work.spares.take(kind, point, request)
        net = f"eco_{work.eco}_n{len(work.new_nets)}"
        work.new_nets.append(net)
        work.connect.append({"inst": spare["inst"], "pin": cell.inputs()[0], "net": old})
        work.connect.append({"inst": spare["inst"], "pin": cell.outputs()[0], "net": net})
        work.connect.append({"inst": instance, "pin": pin, "net": net})
        work.cells.append({"inst": spare["inst"], "kind": kind, "cluster": spare["cluster"],
                           "distance_um": round(layout.distance(spare["position"], point), 1), "role": "insert"})
        work.added_loads[old] = work.added_loads.get(old, 0) + 1
        work.removed_loads[old] = work.removed_loads.get(old, 0) + 1


def write_report(path, options, work, patch, equal_nets, facts):
    lines = [f"ECO {options.eco}", ""]
    lines.append(f"base netlist  {options.base_netlist}")
    lines.append(f"new netlist   {options.new or '-'}")
    lines.append(f"spare list    {options.spares}")
    if "proofs" in facts:
        lines.append(f"proofs        {facts['proofs']} solver calls, {facts['undecided']} undecided "
                     f"(taken as not equal), {facts['sweep_equal']} new nets equal to base nets")
    if "mapping" in facts:
        lines.append(f"mapping check {facts['mapping']}")
    lines.append("")
    if patch is not None:
        lines.append("Registers and outputs")
        rows = [(name, "changed", ", ".join(aspects)) for name, aspects in sorted(patch.changed.items())]
        rows += [(name, "added", "new spare flop") for name in patch.added]
        rows += [(bit, "output", "changed") for bit in patch.outputs]
        spares = [name for name in patch.removed if re.match(r"spare_c\d+_", name)]
        rows += [(name, "removed", "left in place") for name in patch.removed if name not in spares]
        lines += table(["name", "state", "detail"], rows) if rows else ["  none"]
        if spares:
            lines.append(f"  ({len(spares)} spare flops of the base are not in the new netlist, as expected)")
        lines.append("")
    kinds = {}
    for cell in work.cells:
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    lines.append("Patch cells by kind")
    lines += table(["kind", "count"], sorted(kinds.items())) if kinds else ["  none"]
    lines.append("")
    lines.append("Cells")
    rows = [(c["inst"], c["kind"], c["role"], c["cluster"], c.get("nearest_cluster", "-"), f"{c['distance_um']:.1f}")
            for c in work.cells]
    lines += table(["spare", "kind", "role", "cluster", "nearest cluster", "um to centroid"], rows) \
        if rows else ["  none"]
    clusters = sorted({c["cluster"] for c in work.cells})
    lines.append(f"clusters used: {', '.join(clusters) if clusters else 'none'}")
    if work.renames:
        lines.append("renamed: " + ", ".join(f"{r['inst']} -> {r['name']}" for r in work.renames))
    lines.append("")
    lines.append("Equal nets used as cuts")
    rows = []
    for signal, nets in sorted(equal_nets.items()):
        chosen = work.tap_nets.get(signal, "-")
        rows.append((signal, chosen, str(len(nets)), " ".join(nets[:6]) + (" ..." if len(nets) > 6 else "")))
    lines += table(["new net", "tapped base net", "equal nets", "proved equal"], rows) if rows else ["  none"]
    for note in work.tap_notes:
        lines.append(f"note: {note}")
    lines.append("")
    lines.append("Tapped and released nets")
    rows = [(t["net"], str(t["loads_before"]), str(t["loads_after"])) for t in work.taps]
    lines += table(["net", "loads before", "loads after"], rows) if rows else ["  none"]
    lines.append("")
    if "mode_free" in facts:
        lines.append("Clock and reset taps, proved in every mode (scan_en and test_mode free)")
        rows = [(signal, str(total), str(kept)) for signal, (total, kept) in sorted(facts["mode_free"].items())]
        lines += table(["new net", "equal with scan held", "equal in every mode"], rows)
        lines.append("")
    flop_rows = []
    for cell in work.cells:
        if cell["role"] != "flop":
            continue
        nets = {entry["pin"]: entry["net"] for entry in work.connect if entry["inst"] == cell["inst"]}
        name = next((r["name"] for r in work.renames if r["inst"] == cell["inst"]), cell["inst"])
        flop_rows.append((name, cell["inst"], nets.get("CLK", "-"), nets.get("RESET_B", "-")))
    if flop_rows:
        lines.append("Clock and reset of each new flop")
        lines += table(["register", "spare", "clock net", "reset net"], flop_rows)
        lines.append("")
    if "stitch" in facts:
        stitching = facts["stitch"]
        lines.append("Scan stitching (each new flop between two clk flops of a shortest chain)")
        rows = [(c["name"], str(c["chain"]), c["before"], c["after"], f"{c['added_um']:.1f}", c["scan_enable"],
                 " ".join(filter(None, [c.get("delay"), c.get("delay_after")])) or "-")
                for c in stitching["choices"]]
        lines += table(["register", "chain", "after flop", "before flop", "added um", "scan enable net", "delay cell"],
                       rows)
        lines.append(f"  scan enable: {stitching['enable_nets']} nets of the scan_en tree proved equal to the port")
        lines.append("")
        lines.append("Chain lengths")
        rows = [(str(chain), str(stitching["before"][chain]["length"]), str(stitching["after"][chain]["length"]))
                for chain in sorted(stitching["before"])]
        lines += table(["chain", "before", "after"], rows)
        lines.append("")
    if work.spares.blocked:
        lines.append(f"Clusters left out, their tie-low nets reaching Metal4: {', '.join(work.spares.blocked)}")
        lines.append("")
    if work.spares.stock_notes:
        lines.append("Stock")
        lines += [f"  {note}" for note in work.spares.stock_notes]
        lines.append("")
    lines.append("Dead gates (inputs tied low)")
    lines += [f"  {name}" for name in work.dead] or ["  none"]
    if work.spares.notes:
        lines.append("")
        lines.append(f"note: {len(work.spares.notes)} spares of the list are not in the base netlist "
                     "and were taken as free")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + list(rows)) for i in range(len(header))]
    out = ["  " + "  ".join(str(h).ljust(w) for h, w in zip(header, widths)),
           "  " + "  ".join("-" * w for w in widths)]
    for row in rows:
        out.append("  " + "  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    return out


def main(argv=None):
    options = arguments(argv)
    options.liberty = options.liberty or DEFAULT_LIBERTY
    options.lef = options.lef or DEFAULT_LEF
    if not options.new and not options.insert:
        raise EcoError("nothing to do: give --new or --insert")
    os.makedirs(options.out, exist_ok=True)
    start = time.time()
    base_netlist = verilog.read(options.base_netlist)
    new_netlist = verilog.read(options.new) if options.new else None
    cells = read_cells(options.liberty, [m for m in (base_netlist, new_netlist) if m])
    held = constants(options)
    base_model = logic.Model(base_netlist, cells, held)
    sizes = layout.read_lef_sizes(options.lef)
    placement = layout.read_def([options.base_def] + options.extra_defs, sizes)
    placement.pins = layout.read_lef_pins(options.lef, {master for master, size in sizes.items() if size[0] > 50})
    spare_data = layout.read_spares(options.spares)
    blocked = clusters_above_metal3(options.base_def, spare_data)
    spares = assign.Spares(spare_data, placement, base_netlist, blocked)
    work = assign.Assignment(base_model, placement, spares, options.eco)
    work.held_nets = nets_on_held_layers(options.base_def)
    facts = {}
    patch = None
    equal_nets = {}
    if new_netlist is not None:
        new_model = logic.Model(new_netlist, cells, held)
        patch, equal_nets, added_outputs = logic_patch(options, base_model, new_model, options.out, facts)
        module, mapped_module, mapped_model, method = map_patch(options, cells, new_model, patch, options.out,
                                                                    spares.data.get("kinds", {}))
        if method:
            facts["mapping"] = f"passed ({method})"
        free_solver = logic.Solver(options.timeout_ms)
        try:
            free_prover = logic.Prover(logic.Model(base_netlist, cells), logic.Model(new_netlist, cells), free_solver)
            build_items(work, module, mapped_module, mapped_model, patch, new_model, equal_nets,
                        facts["representative"], mode_free_check(free_prover, facts))
            if work.items:
                work.place()
            work.buffer_taps()
            work.choose_taps()
            work.name_nets()
            work.build_connections([])
            if not options.no_stitch:
                registers = {item.rename for item in work.items if item.role == "flop"}
                registers |= {stop.name for chain in scan.Chains(base_model).chains.values() for stop in chain}
                missing = set(options.scan_delay) - registers - {name.split("$")[0] for name in registers}
                if missing:
                    raise EcoError(f"--scan-delay names no new flop: {', '.join(sorted(missing))}")
                stitch(work, base_model, free_prover, facts, set(options.scan_delay))
        finally:
            free_solver.close()
    insert_cells(work, options.insert, base_model)
    work.find_dead()
    work.tap_report()
    change = {
        "eco": options.eco,
        "base_def": options.base_def,
        "new_nets": work.new_nets,
        "connect": work.connect,
        "rename": work.renames,
        "cells": work.cells,
        "taps": work.taps,
        "dead": work.dead,
        "stitch": getattr(work, "stitch", []),
    }
    if "stitch" in facts:
        chain_report(os.path.join(options.out, "scan_chains.txt"), facts["stitch"]["after"])
    json_path = os.path.join(options.out, f"{options.eco}.json")
    with open(json_path, "w") as handle:
        json.dump(change, handle, indent=1)
        handle.write("\n")
    report_path = os.path.join(options.out, f"{options.eco}.txt")
    write_report(report_path, options, work, patch, equal_nets, facts)
    log(f"{len(work.cells)} spare cells, {len(work.connect)} pin moves, {len(work.dead)} dead gates, "
        f"{time.time() - start:.0f} s: {json_path} {report_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EcoError, assign.AssignError, scan.ScanError, cut.LogicError, layout.LayoutError, liberty.LibertyError,
            mapping.MappingError, verilog.NetlistError) as error:
        print(f"eco: error: {error}", file=sys.stderr)
        sys.exit(1)
