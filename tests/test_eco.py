import json
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts" / "eco"))

import assign  # noqa: E402
import cut  # noqa: E402
import liberty  # noqa: E402
import logic  # noqa: E402
import mapping  # noqa: E402
import netlist  # noqa: E402
import patch as eco  # noqa: E402

CASES = ROOT / "tests" / "cases" / "eco"
LOGIC = CASES / "logic"
MAPPING = CASES / "mapping"
STDCELL = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
STDCELL_LEF = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
HELD = {"scan_en": 0, "test_mode": 0}


@pytest.fixture(scope="module")
def cells():
    # the kit's own Liberty, read where it lies: a missing file fails the test
    assert STDCELL.is_file(), f"kit Liberty missing: {STDCELL}"
    return liberty.read([str(STDCELL)])


def models(cells, new_name):
    base = logic.Model(netlist.read(str(LOGIC / "base.v")), cells, HELD)
    new = logic.Model(netlist.read(str(LOGIC / new_name)), cells, HELD)
    return base, new


@pytest.fixture(scope="module")
def full_patch(cells):
    base, new = models(cells, "new.v")
    solver = logic.Solver(timeout_ms=10000)
    prover = logic.Prover(base, new, solver)
    base_values, new_values, _ = logic.sweep(prover)
    patch = cut.compare(prover)
    cut.extract(prover, patch)
    yield prover, patch, base_values, new_values
    solver.close()


# liberty functions

def test_liberty_functions(cells):
    assert cells["sg13g2_a21oi_1"].pins["Y"].function == \
        ("not", ("or", [("and", [("var", "A1"), ("var", "A2")]), ("var", "B1")]))
    assert cells["sg13g2_sdfrbpq_1"].kind() == "register"
    assert cells["sg13g2_slgcp_1"].kind() == "clock_gate"
    table = {"A": 0b1100, "B": 0b1010, "S": 0b0110}
    assert liberty.evaluate(liberty.parse_function("(!S*A)+(S*B)"), table, 0xF) == 0b1010 & 0b0110 | 0b1100 & 0b1001
    assert liberty.evaluate(liberty.parse_function("A' B"), table, 0xF) == 0b0010


def test_netlist_reader_escapes_and_constants():
    text = r"""
module t (a, y);
  input [1:0] a;
  output [2:0] y;
  wire \u.x[3] ;
  sg13g2_buf_1 \u.b[0]  (.A(a[1]), .X(\u.x[3] ));
  sg13g2_nand2_1 g (
    .A(\u.x[3] ),
    .B(1'b1),
    .Y(y[0]));
  assign y[2:1] = {a[0], 1'b0};
endmodule
"""
    module = netlist.parse(text)["t"]
    assert module.instances["u.b[0]"].pins["X"] == ["u.x[3]"]
    assert module.instances["g"].pins["B"] == ["1'b1"]
    assert ("y[2]", "a[0]") in module.aliases and ("y[1]", "1'b0") in module.aliases


def test_netlist_reader_fails_on_bad_line():
    with pytest.raises(netlist.NetlistError):
        netlist.parse("module t (a);\n input a;\n sg13g2_buf_1 b (a, y);\nendmodule\n")


# patch cut

def test_changed_and_added_registers(full_patch):
    prover, patch, _, _ = full_patch
    assert sorted(patch.changed) == ["r3", "r5"]
    assert patch.changed["r3"] == ["next_state"]
    assert patch.added == ["r6"]
    assert "r2" not in patch.changed and "r1" not in patch.changed


def test_cut_at_existing_base_net(full_patch, cells):
    prover, patch, base_values, new_values = full_patch
    new = prover.models["n"]
    # r3 takes (a&b)^d: the AND exists in the base as g2 and its buffered copy g3
    assert "ab" in patch.inputs
    assert "ab" not in patch.gates
    assert "m5" in patch.gates
    equal = logic.equal_candidates(prover, base_values, new_values, "ab")
    assert set(equal) >= {"n2", "n3"}
    assert "n1" not in equal
    r3_gates = [net for net in patch.gates if net in ("m5",)]
    assert [new.driver[net][0] for net in r3_gates] == ["h2"]


def test_one_minterm_is_not_cut(full_patch):
    prover, patch, base_values, new_values = full_patch
    # f differs from the base's AND of x[15:0] only where every x is 0, which random patterns miss
    assert new_values["f"] == base_values["e"]
    assert not prover.prove("e", "f")
    assert not prover.is_cut("f")
    assert "f" in patch.gates and "z" in patch.gates
    assert "e" in patch.inputs


def test_sweep_takes_no_unproved_candidate(cells):
    base, new = models(cells, "new.v")
    solver = logic.Solver(timeout_ms=10000)
    try:
        prover = logic.Prover(base, new, solver)
        logic.sweep(prover)
        # h17's output collides in simulation with g11's and with a constant 0, and neither holds
        assert not prover.is_cut("f")
        assert prover.is_cut("e") and prover.is_cut("ab")
    finally:
        solver.close()


# mapping check

def read_case(name):
    return (MAPPING / name).read_text()


def test_mapping_check_passes_good(cells):
    differing, method, _ = mapping.check(read_case("patch.v"), read_case("mapped_good.v"), cells)
    assert differing == [] and method == "exhaustive"
    differing, method, _ = mapping.check(read_case("patch.v"), read_case("mapped_good.v"), cells,
                                         exhaustive_limit=0)
    assert differing == [] and method == "solver"


def test_mapping_check_rejects_wrong(cells):
    differing, method, _ = mapping.check(read_case("patch.v"), read_case("mapped_wrong.v"), cells)
    assert differing == ["out0"] and method == "exhaustive"
    differing, method, _ = mapping.check(read_case("patch.v"), read_case("mapped_wrong.v"), cells,
                                         exhaustive_limit=0)
    assert differing == ["out0"] and method == "solver"


def test_mapping_check_rejects_other_kinds(cells):
    with pytest.raises(mapping.MappingError, match="sg13g2_a21o_1"):
        mapping.check(read_case("patch.v"), read_case("mapped_kind.v"), cells)


# assignment

def run_patch(tmp_path, spares, *extra):
    argv = ["--eco", "t", "--base-netlist", str(LOGIC / "base.v"), "--base-def", str(LOGIC / "base.def"),
            "--spares", str(LOGIC / spares), "--liberty", str(STDCELL), "--lef", str(STDCELL_LEF),
            "--out", str(tmp_path)] + list(extra)
    eco.main(argv)
    return json.loads((tmp_path / "t.json").read_text()), (tmp_path / "t.txt").read_text()


def test_assignment_of_r3(tmp_path):
    change, report = run_patch(tmp_path, "spares.json", "--new", str(LOGIC / "new_r3.v"),
                               "--mapped", str(LOGIC / "r3_mapped.v"), "--no-stitch")
    cells = change["cells"]
    assert [(c["inst"], c["kind"], c["cluster"]) for c in cells] == [("spare_c0_xor2_1_0", "xor2_1", "c0")]
    assert cells[0]["distance_um"] > 0
    connect = {(entry["inst"], entry["pin"]): entry["net"] for entry in change["connect"]}
    new_net = connect[("spare_c0_xor2_1_0", "X")]
    assert new_net in change["new_nets"] and connect[("r3", "D")] == new_net
    inputs = {connect[("spare_c0_xor2_1_0", "A")], connect[("spare_c0_xor2_1_0", "B")]}
    assert "d" in inputs and inputs & {"n2", "n3"}
    # g5 (c|d) loses its only load and is tied off
    assert change["dead"] == ["g5"]
    assert connect[("g5", "A")] == "spare_c0_lo" and connect[("g5", "B")] == "spare_c0_lo"
    taps = {tap["net"]: (tap["loads_before"], tap["loads_after"]) for tap in change["taps"]}
    assert taps["n5"] == (1, 0)
    assert "um to centroid" in report and "spare_c0_xor2_1_0" in report


def test_assignment_fails_without_spare_in_reach(tmp_path):
    # the only free xor2_1 lies in c1, 1,200 um away
    with pytest.raises(assign.AssignError, match="no free spare xor2_1 within 200 um"):
        run_patch(tmp_path, "spares_short.json", "--new", str(LOGIC / "new_r3.v"),
                  "--mapped", str(LOGIC / "r3_mapped.v"))


def test_assignment_rejects_wrong_mapping(tmp_path):
    with pytest.raises(eco.EcoError, match="differs from the patch"):
        run_patch(tmp_path, "spares.json", "--new", str(LOGIC / "new_r3.v"),
                  "--mapped", str(MAPPING / "r3_wrong.v"))


def test_insert_delay_cell(tmp_path):
    change, _ = run_patch(tmp_path, "spares.json", "--insert", "dlygate4sd3_1:r2/D")
    assert change["connect"] == [
        {"inst": "spare_c0_dlygate4sd3_1_0", "pin": "A", "net": "n4"},
        {"inst": "spare_c0_dlygate4sd3_1_0", "pin": "X", "net": "eco_t_n0"},
        {"inst": "r2", "pin": "D", "net": "eco_t_n0"},
    ]
    assert change["taps"] == [{"net": "n4", "loads_before": 1, "loads_after": 1}]
    assert change["dead"] == []
