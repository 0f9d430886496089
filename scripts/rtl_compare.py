#!/usr/bin/env python3
"""Register-by-register comparison of the RTL against release 2.2's, with clock gates read as enables."""
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

GOLD_REVISION = "0009950"
TOP = "pirita_demod"
WORKERS = 4
GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"
HELD_INPUTS = ("scan_en", "test_mode")
FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"}
SEQUENTIAL = {"$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
              "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
SAT_RESULT = re.compile(r"SAT (?:proof|solving) finished - (no model found|model found)")


class CompareError(Exception):
    pass


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CompareError(f"{' '.join(command[:2])} exited with {result.returncode} (see {log})")


# sources of both releases
def gold_sources(work):
    root = os.path.join(work, "gold")
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    archive = subprocess.run(["git", "archive", GOLD_REVISION, "rtl", "design.json"], capture_output=True)
    if archive.returncode != 0:
        raise CompareError(f"git archive {GOLD_REVISION} failed: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", root], input=archive.stdout, check=True)
    return root


def patched_sources(work, patch):
    root = os.path.join(work, "patched")
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)
    shutil.copytree("rtl", os.path.join(root, "rtl"))
    shutil.copy("design.json", root)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", root, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CompareError(f"patch {patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    print(f"patched copy of rtl/ in {root}")
    return root


def file_list(root):
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(root, path) for path in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            raise CompareError(f"RTL file missing: {path}")
    return files


def elaborate(name, root, libraries, work):
    script = os.path.join(work, f"{name}_read.ys")
    netlist = os.path.join(work, f"{name}_flat.json")
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines += [
        f"read_slang -j 2 -G WORKERS={WORKERS} --top {TOP} --ignore-assertions " + " ".join(file_list(root)),
        f"hierarchy -check -top {TOP}",
        "proc",
        "flatten",
        "memory_map",
        "setundef -zero",
        "setattr -set keep 1 t:$dff t:$adff t:$aldff",
        "opt_clean",
        "stat",
        f"write_json {netlist}",
    ]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", os.path.join(work, f"{name}_read.log"), script], os.path.join(work, f"{name}_read.out"))
    return netlist


class Design:
    def __init__(self, name, path):
        self.name = name
        with open(path) as handle:
            self.module = json.load(handle)["modules"][TOP]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.netnames = self.module["netnames"]
        bits = [bit for net in self.netnames.values() for bit in net["bits"] if isinstance(bit, int)]
        self.next_bit = max(bits) + 1
        self.serial = 0
        self.input_bits = {bit: port for port, entry in self.ports.items() if entry["direction"] == "input"
                           for bit in entry["bits"]}
        self.names = {}
        for netname, net in sorted(self.netnames.items()):
            if netname.startswith("$") or net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((netname, index))

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def add(self, kind, parameters, inputs, width):
        self.serial += 1
        output = self.new_bits(width)
        connections = dict(inputs)
        connections["Y"] = output
        directions = {pin: "input" for pin in inputs}
        directions["Y"] = "output"
        self.cells[f"$compare${self.serial}"] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                                  "attributes": {}, "port_directions": directions,
                                                  "connections": connections}
        return output

    def gate2(self, kind, a, b):
        return self.add(kind, {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                        {"A": [a], "B": [b]}, 1)[0]

    def invert(self, a):
        return self.add("$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, {"A": [a]}, 1)[0]

    def mux(self, a, b, select):
        return self.add("$mux", {"WIDTH": len(a)}, {"A": a, "B": b, "S": [select]}, len(a))

    def buffer(self, bits):
        return self.add("$pos", {"A_SIGNED": 0, "A_WIDTH": len(bits), "Y_WIDTH": len(bits)}, {"A": bits}, len(bits))


def flag(parameter):
    return int(parameter, 2) if isinstance(parameter, str) else int(parameter)


def constant(parameter, width):
    text = parameter if isinstance(parameter, str) else format(parameter, f"0{width}b")
    return list(reversed(text[-width:].rjust(width, "0")))


# clock gates read as enables
def read_gates(design):
    gates = {}
    for name, cell in design.cells.items():
        if cell["type"] == GATE_CELL:
            connections = cell["connections"]
            gates[connections["GCLK"][0]] = (name[:-len(".u_cell")] if name.endswith(".u_cell") else name,
                                             connections["CLK"][0], connections["GATE"][0], connections["SCE"][0])
    return gates


def clock_of(design, gates, cache, bit):
    """Root clock port, enable bit (None when free running) and the gates passed, root first."""
    if bit in cache:
        return cache[bit]
    if bit in gates:
        name, clock, enable, test_enable = gates[bit]
        root, outer, passed = clock_of(design, gates, cache, clock)
        term = design.gate2("$or", enable, test_enable)
        if outer is not None:
            term = design.gate2("$and", outer, term)
        result = (root, term, passed + [name])
    elif bit in design.input_bits:
        result = (design.input_bits[bit], None, [])
    else:
        raise CompareError(f"{design.name}: a clock comes from neither a port nor a clock gate (net {bit})")
    cache[bit] = result
    return result


def hold_inputs(design):
    held = {bit for port in HELD_INPUTS for bit in design.ports[port]["bits"]}
    for cell in design.cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = ["0" if bit in held else bit for bit in bits]


def register_key(design, cell_name, bit):
    candidates = design.names.get(bit, [])
    if not candidates:
        raise CompareError(f"{design.name}: register bit of {cell_name} has no name")
    base = re.sub(r"(\[\d+\])+$", "", unit_name(cell_name))
    for netname, index in candidates:
        if netname == base:
            return (netname, index)
    return max(candidates, key=lambda entry: (entry[0].count("."), entry[0]))


def unit_name(cell_name):
    return cell_name.replace("$driver$", "", 1) if cell_name.startswith("$driver$") else cell_name


def to_enables(design):
    """Registers on their root clocks with the gates' enables ANDed into theirs, macros opened into ports."""
    if any(port.startswith(("macro", "q_", "n_")) for port in design.ports):
        raise CompareError(f"{design.name}: a port name clashes with the names of the comparison")
    gates = read_gates(design)
    cache = {}
    hold_inputs(design)
    clocks = {}
    enabled = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
    for name, cell in list(design.cells.items()):
        kind = cell["type"]
        if kind in SEQUENTIAL:
            raise CompareError(f"{design.name}: {kind} cell {name} is not handled")
        if kind not in FLOPS:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        if flag(parameters["CLK_POLARITY"]) != 1:
            raise CompareError(f"{design.name}: {name} is clocked on the falling edge")
        root, enable, passed = clock_of(design, gates, cache, connections["CLK"][0])
        clocks[name] = (root, passed)
        connections["CLK"] = [design.ports[root]["bits"][0]]
        if enable is None:
            continue
        if "EN" in connections:
            own = connections["EN"][0]
            if flag(parameters["EN_POLARITY"]) != 1:
                own = design.invert(own)
            enable = design.gate2("$and", enable, own)
        else:
            cell["type"] = enabled[kind]
            cell["port_directions"]["EN"] = "input"
        connections["EN"] = [enable]
        parameters["EN_POLARITY"] = 1

    # a macro's gated clock becomes its clock pin's enable, compared like its other inputs
    macros = {}
    names = sorted(name for name, cell in design.cells.items() if cell["type"].startswith(MACRO_PREFIX))
    for number, name in enumerate(names):
        cell = design.cells.pop(name)
        prefix = f"macro{number}"
        macros[prefix] = {"instance": name, "type": cell["type"], "roots": {}, "gates": {}}
        for pin, connection in sorted(cell["connections"].items()):
            direction = cell["port_directions"][pin]
            if direction == "input" and pin.endswith("_CLK") and isinstance(connection[0], int):
                root, enable, passed = clock_of(design, gates, cache, connection[0])
                macros[prefix]["roots"][pin] = root
                macros[prefix]["gates"][f"{pin}_enable"] = passed
                pin, connection = f"{pin}_enable", ["1"] if enable is None else [enable]
            design.ports[f"{prefix}_{pin}"] = {"direction": "output" if direction == "input" else "input",
                                               "bits": connection}

    for name, cell in list(design.cells.items()):
        if cell["type"] == GATE_CELL:
            del design.cells[name]
        elif not cell["type"].startswith("$"):
            raise CompareError(f"{design.name}: cell {name} of type {cell['type']} is not handled")
    gated = set(gates)
    for name, cell in design.cells.items():
        for pin, connection in cell["connections"].items():
            if pin != "CLK" and gated.intersection(bit for bit in connection if isinstance(bit, int)):
                raise CompareError(f"{design.name}: {name} reads a gated clock")
    for entry in design.ports.values():
        if entry["direction"] == "output" and any(not isinstance(bit, int) for bit in entry["bits"]):
            entry["bits"] = design.buffer(entry["bits"])
    return clocks, macros, len(gates)


def next_states(design, clocks):
    """Every register bit with its next state, the registers taken out."""
    bits = {}
    for name, (root, passed) in clocks.items():
        cell = design.cells.pop(name)
        kind = cell["type"]
        parameters = cell["parameters"]
        connections = cell["connections"]
        current = connections["Q"]
        following = connections["D"]
        if "EN" in connections:
            enable = connections["EN"][0]
            if flag(parameters["EN_POLARITY"]) != 1:
                enable = design.invert(enable)
            following = design.mux(current, following, enable)
        if kind in ("$adff", "$adffe"):
            reset, polarity = connections["ARST"][0], parameters["ARST_POLARITY"]
            value = constant(parameters["ARST_VALUE"], len(current))
        elif kind in ("$aldff", "$aldffe"):
            reset, polarity, value = connections["ALOAD"][0], parameters["ALOAD_POLARITY"], connections["AD"]
            if any(isinstance(bit, int) for bit in value):
                raise CompareError(f"{design.name}: {name} loads a signal asynchronously")
        else:
            reset = None
        if reset is not None:
            if flag(polarity) != 1:
                reset = design.invert(reset)
            following = design.mux(following, value, reset)
        for index, bit in enumerate(current):
            key = register_key(design, name, bit)
            if key in bits:
                raise CompareError(f"{design.name}: register bit {key} has two drivers")
            bits[key] = {"unit": unit_name(name), "q": bit, "next": following[index], "clock": root, "gates": passed}
    return bits


# both designs as next-state logic with the registers cut, on matching ports
def cut(gold, gate, gold_clocks, gate_clocks):
    gold_bits = next_states(gold, gold_clocks)
    gate_bits = next_states(gate, gate_clocks)

    units = {}
    for key, entry in gate_bits.items():
        units.setdefault(entry["unit"], {"bits": [], "side": "gate"})["bits"].append(key)
    covered = set(gate_bits)
    for key, entry in sorted(gold_bits.items()):
        if key not in covered:
            name = f"{entry['unit']} (release 2.2)"
            units.setdefault(name, {"bits": [], "side": "gold"})["bits"].append(key)
    for unit in units.values():
        unit["bits"].sort()

    points = []
    for index, (name, unit) in enumerate(sorted(units.items())):
        unit["port"] = f"r{index}"
        matched = all(key in gold_bits and key in gate_bits for key in unit["bits"])
        unit["status"] = None if matched else "UNMATCHED"
        if matched:
            pairs = {(gold_bits[key]["clock"], gate_bits[key]["clock"]) for key in unit["bits"]}
            if any(a != b for a, b in pairs):
                unit["status"] = "DIFFERS"
                unit["detail"] = "clocks " + ", ".join(sorted(f"{a} against {b}" for a, b in pairs if a != b))
        unit["gates"] = sorted({"/".join(gate_bits[key]["gates"]) for key in unit["bits"] if key in gate_bits})
        for design, bits in ((gold, gold_bits), (gate, gate_bits)):
            current = [bits[key]["q"] if key in bits else design.new_bits(1)[0] for key in unit["bits"]]
            design.ports[f"q_{unit['port']}"] = {"direction": "input", "bits": current}
            if unit["status"] is None:
                design.ports[f"n_{unit['port']}"] = {"direction": "output",
                                                     "bits": [bits[key]["next"] for key in unit["bits"]]}
        if unit["status"] is None:
            points.append({"port": f"n_{unit['port']}", "kind": "register", "name": name})
    return units, points


def outputs_and_pins(gold, gate, gold_macros, gate_macros):
    if gold_macros.keys() != gate_macros.keys():
        raise CompareError("the releases differ in their number of macros")
    for prefix, macro in gold_macros.items():
        other = gate_macros[prefix]
        if (macro["instance"], macro["type"], macro["roots"]) != (other["instance"], other["type"], other["roots"]):
            raise CompareError(f"macro {macro['instance']} differs in name, type or clock from {other['instance']}")
    points = []
    for port in sorted(set(gold.ports) | set(gate.ports)):
        if port.startswith(("q_", "n_")):
            continue
        if port not in gold.ports or port not in gate.ports:
            raise CompareError(f"port {port} is in one release only")
        if gold.ports[port]["direction"] != "output":
            continue
        if port.startswith("macro"):
            prefix, pin = port.split("_", 1)
            points.append({"port": port, "kind": "macro pin", "name": f"{gate_macros[prefix]['instance']}.{pin}"})
        else:
            points.append({"port": port, "kind": "output", "name": port})
    return points


def write_design(design, path):
    with open(path, "w") as handle:
        json.dump({"creator": "rtl_compare", "modules": {TOP: design.module}}, handle)


# proof
def build_miter(work):
    script = os.path.join(work, "miter.ys")
    with open(script, "w") as handle:
        handle.write("\n".join([
            f"read_json {os.path.join(work, 'gold_enables.json')}",
            f"write_verilog -noattr {os.path.join(work, 'gold_enables.v')}",
            "design -reset",
            f"read_json {os.path.join(work, 'gate_enables.json')}",
            f"write_verilog -noattr {os.path.join(work, 'gate_enables.v')}",
            "design -reset",
            f"read_json {os.path.join(work, 'gold_cut.json')}",
            f"rename {TOP} gold",
            f"read_json {os.path.join(work, 'gate_cut.json')}",
            f"rename {TOP} gate",
            "miter -equiv -make_outputs -make_outcmp -flatten gold gate miter",
            "hierarchy -top miter",
            "opt -fast",
            "opt_merge -share_all",
            "opt -fast",
            "stat",
            f"write_rtlil {os.path.join(work, 'miter.il')}",
            f"write_json {os.path.join(work, 'miter.json')}",
        ]) + "\n")
    run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), script], os.path.join(work, "miter.out"))
    with open(os.path.join(work, "miter.json")) as handle:
        ports = json.load(handle)["modules"]["miter"]["ports"]
    return {name[len("cmp_"):]: entry["bits"] for name, entry in ports.items() if name.startswith("cmp_")}


def prove(work, job, ports, budget):
    script = os.path.join(work, f"sat_{job}.ys")
    lines = [f"read_rtlil {os.path.join(work, 'miter.il')}"]
    for port in ports:
        shown = [f"gold_{port}", f"gate_{port}"]
        if port.startswith("n_"):
            shown.insert(0, f"in_q_{port[2:]}")
        lines.append(f"log RTLCMP BEGIN {port}")
        lines.append(f"sat -prove cmp_{port} 1 -timeout {budget} -show {','.join(shown)} w:cmp_{port} %ci*")
        lines.append(f"log RTLCMP END {port}")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(work, f"sat_{job}.log")
    finished = subprocess.run(["yosys", "-l", log, script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    results = {port: ("UNDECIDED", f"the solver run exited with {finished.returncode} (see {log})")
               for port in ports} if finished.returncode != 0 else {}
    current = None
    block = []
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("RTLCMP BEGIN "):
                current, block = line.split()[2], []
            elif line.startswith("RTLCMP END ") and current is not None:
                results[current] = parse_sat(block)
                current = None
            elif current is not None:
                block.append(line)
    return results


def number(bits):
    return f"0x{int(bits, 2):x}" if "x" not in bits else f"'b{bits}"


def parse_sat(block):
    text = "\n".join(block)
    if "TIMEOUT" in text:
        return ("UNDECIDED", "time budget spent")
    found = SAT_RESULT.search(text)
    if not found:
        return ("UNDECIDED", "no verdict from the solver")
    if found.group(1) == "no model found":
        return ("PROVED", "")
    values = {}
    for line in block:
        match = re.match(r"\s+\\(in_q|gold|gate)_\S+\s+\S+\s+\S+\s+([01x]+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    if set(values) >= {"gold", "gate"} and len(values["gold"]) == len(values["gate"]):
        gold, gate = values["gold"], values["gate"]
        if len(gold) > 32:
            differing = [len(gold) - 1 - index for index in range(len(gold)) if gold[index] != gate[index]]
            bit = min(differing)
            text = (f"{len(differing)} of {len(gold)} bits differ, at bit {bit} 2.2 gives {gold[-1 - bit]}, "
                    f"this release {gate[-1 - bit]}")
            if "in_q" in values:
                text += f", from {values['in_q'][-1 - bit]}"
            return ("DIFFERS", text)
        text = f"2.2 gives {number(gold)}, this release {number(gate)}"
        if "in_q" in values:
            text += f", from {number(values['in_q'])}"
        return ("DIFFERS", text)
    return ("DIFFERS", "no counterexample values read")


# report
def read_expected(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[1].startswith("a_"):
                raise CompareError(f"{path}:{number}: expected a register pattern and an assertion name")
            entries.append((fields[0], fields[1]))
    return entries


def missing_assertions(expected, root):
    text = ""
    for name in sorted(os.listdir(os.path.join(root, "rtl"))):
        if name.endswith(".sv"):
            with open(os.path.join(root, "rtl", name)) as handle:
                text += handle.read()
    return sorted({assertion for _, assertion in expected
                   if not re.search(rf"\b{assertion}\s*:\s*assert\s+property\b", text)})


def report(units, points, results, expected, missing, elapsed, path, rtl_label, gate_counts, solved, budget):
    lines = [f"RTL comparison of {rtl_label} against release 2.2 ({GOLD_REVISION}:rtl), WORKERS={WORKERS}",
             f"clock gates read as enables ({gate_counts[0]} in release 2.2, {gate_counts[1]} in {rtl_label}), "
             "scan_en and test_mode held at 0, undefined constants read as 0",
             "each register's next state is compared with every register's current state taken as equal",
             f"{len(points) - solved} compare points equal by structure, {solved} left to the solver "
             f"with {budget} s for each",
             "an unmatched register fails nothing by itself, because whatever reads it is compared with it left free",
             ""]
    counts = {"PROVED": 0, "DIFFERS": 0, "UNDECIDED": 0, "UNMATCHED": 0}
    failures = []
    used = set()
    register_rows = []
    for name, unit in sorted(units.items()):
        port = f"n_{unit['port']}"
        if unit["status"] is None:
            status, detail = results.get(port, ("UNDECIDED", "no result"))
        else:
            status, detail = unit["status"], unit.get("detail", "")
            if status == "UNMATCHED":
                detail = "only in release 2.2" if unit["side"] == "gold" else "new in this release"
        counts[status] += 1
        cover = ""
        if status == "DIFFERS":
            covering = [(pattern, assertion) for pattern, assertion in expected if fnmatch.fnmatchcase(name, pattern)]
            if covering:
                used.update(covering)
                cover = covering[0][1]
            else:
                failures.append(f"{name} differs and is not an expected hold")
        elif status == "UNDECIDED":
            failures.append(f"{name} undecided: {detail}")
        register_rows.append((unit["gates"][0] if unit["gates"] else "", name, len(unit["bits"]), status, cover, detail))

    other_rows = []
    for point in points:
        if point["kind"] == "register":
            continue
        status, detail = results.get(point["port"], ("UNDECIDED", "no result"))
        if status != "PROVED":
            failures.append(f"{point['kind']} {point['name']}: {status} {detail}")
        other_rows.append((point["kind"], point["name"], status, detail))
    for pattern, assertion in expected:
        if (pattern, assertion) not in used:
            failures.append(f"expected hold {pattern} ({assertion}) matches no differing register")
    for assertion in missing:
        failures.append(f"assertion {assertion} of the expected holds is not in the compared RTL")

    outputs = [row for row in other_rows if row[0] == "output"]
    pins = [row for row in other_rows if row[0] == "macro pin"]
    lines.append("Counts")
    lines.append(f"  registers      {len(units)}")
    for status in ("PROVED", "DIFFERS", "UNDECIDED", "UNMATCHED"):
        lines.append(f"  {status.lower():<14} {counts[status]}")
    lines.append(f"  register bits  {sum(len(unit['bits']) for unit in units.values())}")
    lines.append(f"  outputs        {len(outputs)}, {sum(row[2] == 'PROVED' for row in outputs)} proved")
    lines.append(f"  macro pins     {len(pins)}, {sum(row[2] == 'PROVED' for row in pins)} proved")
    lines.append(f"  run time       {elapsed:.0f} s")
    lines.append("")
    lines.append("Registers by clock gate")
    for group in sorted({row[0] for row in register_rows}):
        lines.append(f"  gate {group or '(none: free-running clock)'}")
        for _, name, width, status, cover, detail in [row for row in register_rows if row[0] == group]:
            text = f"    {status:<9} {name} [{width}]"
            if cover:
                text += f"  expected hold, {cover}"
            if detail:
                text += f"  {detail}"
            lines.append(text)
    lines.append("")
    lines.append("Outputs and macro pins")
    for kind, name, status, detail in other_rows:
        lines.append(f"  {status:<9} {kind} {name}" + (f"  {detail}" if detail else ""))
    lines.append("")
    lines.append("Failures")
    lines.extend(f"  {failure}" for failure in failures or ["none"])
    lines.append("")
    lines.append("RTL COMPARE FAIL" if failures else "RTL COMPARE PASS")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return failures, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/rtl_compare")
    parser.add_argument("--patch", help="patch to apply to a copy of rtl/ first")
    parser.add_argument("--expected", default="tests/cases/rtl_compare/expected_holds.txt")
    parser.add_argument("--libraries", nargs="+", required=True, help="Liberty files of the macros and the gate cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=60, help="seconds for each proof")
    arguments = parser.parse_args()

    start = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    report_path = os.path.join(work, "report.txt")
    if os.path.exists(report_path):
        os.remove(report_path)
    expected = read_expected(arguments.expected)
    gold_root = gold_sources(work)
    gate_root = patched_sources(work, arguments.patch) if arguments.patch else os.getcwd()
    label = f"rtl/ with {os.path.basename(arguments.patch)}" if arguments.patch else "rtl/"

    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(elaborate, name, root, arguments.libraries, work)
                for name, root in (("gold", gold_root), ("gate", gate_root))]
        gold_json, gate_json = [job.result() for job in jobs]
    print(f"elaborated both releases in {time.time() - start:.0f} s")

    gold, gate = Design("release 2.2", gold_json), Design(label, gate_json)
    gold_clocks, gold_macros, gold_gates = to_enables(gold)
    gate_clocks, gate_macros, gate_gates = to_enables(gate)
    write_design(gold, os.path.join(work, "gold_enables.json"))
    write_design(gate, os.path.join(work, "gate_enables.json"))
    units, points = cut(gold, gate, gold_clocks, gate_clocks)
    points += outputs_and_pins(gold, gate, gold_macros, gate_macros)
    write_design(gold, os.path.join(work, "gold_cut.json"))
    write_design(gate, os.path.join(work, "gate_cut.json"))
    print(f"{gold_gates} clock gates in release 2.2, {gate_gates} in {label}; {len(units)} registers, "
          f"{len(points)} compare points")

    compared = build_miter(work)
    results = {}
    open_ports = []
    for point in points:
        bits = compared.get(point["port"])
        if bits is None:
            results[point["port"]] = ("UNDECIDED", "no compare output in the miter")
        elif all(bit == "1" for bit in bits):
            results[point["port"]] = ("PROVED", "")
        else:
            open_ports.append(point["port"])
    print(f"{len(points) - len(open_ports)} compare points equal by structure, {len(open_ports)} left to the solver")

    shares = [open_ports[index::arguments.threads] for index in range(arguments.threads)]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = [pool.submit(prove, work, index, share, arguments.budget) for index, share in enumerate(shares) if share]
        for job in jobs:
            results.update(job.result())

    missing = missing_assertions(expected, gate_root)
    failures, counts = report(units, points, results, expected, missing, time.time() - start, report_path, label,
                              (gold_gates, gate_gates), len(open_ports), arguments.budget)
    print(f"registers: {counts['PROVED']} proved, {counts['DIFFERS']} differ, {counts['UNDECIDED']} undecided, "
          f"{counts['UNMATCHED']} unmatched")
    for failure in failures:
        print(f"  {failure}")
    print(f"report {report_path}")
    print("RTL COMPARE FAIL" if failures else "RTL COMPARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CompareError as error:
        print(f"rtl_compare: {error}")
        print("RTL COMPARE FAIL")
        sys.exit(1)
