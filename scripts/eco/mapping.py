import os
import re
import subprocess

import liberty
import logic
import netlist as verilog
from logic import CONST0, CONST1

SPARE_GATES = ["nand2_1", "nor2_1", "inv_2", "buf_4", "mux2_1", "nand3_1", "nor3_1", "a21oi_1", "o21ai_1",
               "xor2_1", "xnor2_1"]
PREFIX = "sg13g2_"


class MappingError(Exception):
    pass


class PatchModule:
    """The patch as a module of its own, with plain port names."""

    def __init__(self, model, patch, name="eco_patch"):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.wires = {}
        self.model = model
        self.patch = patch
        gates = set(patch.gates)
        for index, net in enumerate(patch.inputs):
            self.inputs[net] = f"in{index}"
        wanted = []
        for target in patch.targets:
            if target.new_net in gates and target.new_net not in wanted:
                wanted.append(target.new_net)
        for index, net in enumerate(wanted):
            self.outputs[net] = f"out{index}"
        for index, net in enumerate(patch.gates):
            if net not in self.outputs:
                self.wires[net] = f"w{index}"
        for index, net in enumerate(patch.complements):
            self.wires[net] = f"v{index}"

    def local(self, net):
        if net in self.patch.constants:
            return CONST1 if self.patch.constants[net] else CONST0
        for table in (self.inputs, self.outputs, self.wires):
            if net in table:
                return table[net]
        raise MappingError(f"net {net} lies outside the patch")

    def header(self):
        ports = list(self.inputs.values()) + list(self.outputs.values())
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {name};" for name in self.inputs.values()]
        lines += [f"  output {name};" for name in self.outputs.values()]
        lines += [f"  wire {name};" for name in self.wires.values()]
        return lines

    def structural(self, note):
        """The patch cells as the new netlist has them."""
        lines = [f"// {note}"] + self.header()
        model = self.model
        for index, (net, partner) in enumerate(self.patch.complements.items()):
            lines.append(f"  sg13g2_inv_1 complement_{index} (.A({self.local(partner)}), .Y({self.local(net)}));")
        for net in self.patch.gates:
            instance_name, pin = model.driver[net]
            instance = model.netlist.instances[instance_name]
            connections = []
            for cell_pin, bits in instance.pins.items():
                if cell_pin == pin:
                    connections.append(f".{cell_pin}({self.local(net)})")
                elif bits:
                    connections.append(f".{cell_pin}({self.local(model.net(bits[0]))})")
            lines.append(f"  {instance.cell} \\{instance_name}  ({', '.join(connections)});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def expressions(self, note, holds=None):
        """The same logic as assign statements, for synthesis. An output of holds (net: select net and
        the select's value that passes new data) carries only that data, its cone built again with the
        select tied; hold_muxes then adds the multiplexer behind it."""
        holds = holds or {}
        lines = [f"// {note}"] + self.header()
        cones = {net: self.cone(net) for net in holds}
        for net in [net for cone in cones.values() for net in cone]:
            lines.append(f"  wire {self.local(net)}_tied;")
        for net, partner in self.patch.complements.items():
            lines.append(f"  assign {self.local(net)} = ~{self.local(partner)};")
        for net in self.patch.gates:
            if net in holds:
                continue
            expression = self.model.nodes[net][1]
            text = liberty.verilog_text(expression, self.local)
            lines.append(f"  assign {self.local(net)} = {text};")
        for output, (select, value) in holds.items():
            cone = cones[output]

            def name(net):
                if net == select:
                    return "1'b1" if value else "1'b0"
                if self.patch.complements.get(net) == select:
                    return "1'b0" if value else "1'b1"
                return f"{self.local(net)}_tied" if net in cone else self.local(net)
            for net in cone + [output]:
                text = liberty.verilog_text(self.model.nodes[net][1], name)
                lines.append(f"  assign {name(net) if net != output else self.local(net)} = {text};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def cone(self, output):
        """Gates of the patch behind an output, in patch order, the output left out."""
        gates = set(self.patch.gates)
        inside = set()
        stack = list(self.model.fanins(output))
        while stack:
            net = stack.pop()
            if net in inside or net not in gates:
                continue
            inside.add(net)
            stack.extend(self.model.fanins(net))
        return [net for net in self.patch.gates if net in inside]


def hold_muxes(mapped_text, holds):
    """The mapped patch with a spare mux2_1 ahead of each held output: holds lists (output, select,
    hold, value) by local name, and the mapped output is renamed output_data."""
    for output, select, hold, value in holds:
        data = f"{output}_data"
        text = re.sub(rf"\b{output}\b", data, mapped_text)
        header = re.search(r"^module\s+\S+\s*\(.*?\);", text, re.S | re.M)
        if header is None:
            raise MappingError("mapped patch has no module header")
        text = text[:header.start()] + re.sub(rf"\b{data}\b", output, header.group()) + text[header.end():]
        text, count = re.subn(rf"^(\s*)output {data};$", rf"\1output {output};\n\1wire {data};", text, count=1,
                              flags=re.M)
        if count != 1:
            raise MappingError(f"mapped patch declares no output {output}")
        inputs = {"A0": hold, "A1": data} if value else {"A0": data, "A1": hold}
        mux = (f"  {PREFIX}mux2_1 hold_{output} (.A0({inputs['A0']}), .A1({inputs['A1']}), .S({select}), "
               f".X({output}));\n")
        text, count = re.subn(r"^endmodule", mux + "endmodule", text, count=1, flags=re.M)
        if count != 1:
            raise MappingError("mapped patch has no endmodule")
        mapped_text = text
    return mapped_text


# A cluster holds only one or two of each kind, so the patch is also mapped without one of the
# two-input gates, and the result that fills the fewest clusters is kept. Synthesis needs an
# inverter and a two-input NAND or NOR in every variant.
VARIANTS = [SPARE_GATES,
            [kind for kind in SPARE_GATES if kind != "nand2_1"],
            [kind for kind in SPARE_GATES if kind != "nor2_1"]]


def clusters_needed(module, capacity):
    counts = {}
    for instance in module.instances.values():
        kind = instance.cell[len(PREFIX):]
        if kind not in ("tielo", "tiehi"):
            counts[kind] = counts.get(kind, 0) + 1
    needed = 0
    for kind, count in counts.items():
        per_cluster = capacity.get(kind, 0)
        if per_cluster <= 0:
            return float("inf"), sum(counts.values())
        needed = max(needed, -(-count // per_cluster))
    return needed, sum(counts.values())


def run_mapper(command, rtl_path, mapped_path, liberty_path, top="eco_patch", log_path=None, kinds=None):
    environment = dict(os.environ)
    environment.update({
        "ECO_LIB": liberty_path,
        "ECO_CELLS": " ".join(PREFIX + kind for kind in (kinds or SPARE_GATES)),
        "ECO_TOP": top,
        "ECO_RTL": os.path.abspath(rtl_path),
        "ECO_NETLIST": os.path.abspath(mapped_path),
    })
    if os.path.exists(mapped_path):
        os.remove(mapped_path)
    result = subprocess.run(command, shell=True, env=environment, capture_output=True, text=True)
    if log_path:
        with open(log_path, "w") as handle:
            handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(mapped_path):
        raise MappingError(f"mapping failed (exit {result.returncode}): {(result.stdout + result.stderr)[-800:]}")


def check(reference_text, mapped_text, cells, exhaustive_limit=16, top="eco_patch"):
    """Differences between the mapped patch and the patch, as a list of output names."""
    reference = verilog.parse(reference_text).get(top)
    mapped = verilog.parse(mapped_text).get(top)
    if reference is None or mapped is None:
        raise MappingError(f"module {top} missing from the patch or the mapped patch")
    for instance in mapped.instances.values():
        if instance.cell[len(PREFIX):] not in SPARE_GATES + ["tielo", "tiehi"] or not instance.cell.startswith(PREFIX):
            raise MappingError(f"mapped patch uses {instance.cell} ({instance.name}), not a spare kind")
    if set(reference.port_order) != set(mapped.port_order):
        raise MappingError("mapped patch has other ports than the patch")
    reference_model = logic.Model(reference, cells)
    mapped_model = logic.Model(mapped, cells)
    inputs = reference_model.inputs
    outputs = reference_model.outputs
    differing = []
    if len(inputs) <= exhaustive_limit:
        width = 1 << len(inputs)
        columns = {}
        for position, name in enumerate(inputs):
            value = 0
            for row in range(width):
                if (row >> position) & 1:
                    value |= 1 << row
            columns[("in", name)] = value

        def values_of(key):
            if key not in columns:
                raise MappingError(f"mapped patch reads {key}, which the patch lacks")
            return columns[key]

        expected = reference_model.simulate(values_of, width)
        found = mapped_model.simulate(values_of, width)
        for name in outputs:
            if expected[reference_model.net(name)] != found[mapped_model.net(name)]:
                differing.append(name)
        return differing, "exhaustive", width
    solver = logic.Solver()
    try:
        prover = logic.Prover(reference_model, mapped_model, solver, node_limit=10 ** 6)
        for name in outputs:
            if not prover.prove(reference_model.net(name), mapped_model.net(name), retry=False):
                differing.append(name)
    finally:
        solver.close()
    return differing, "solver", len(outputs)


def mapped_cells(mapped_text, cells, top="eco_patch"):
    module = verilog.parse(mapped_text)[top]
    model = logic.Model(module, cells)
    return module, model
