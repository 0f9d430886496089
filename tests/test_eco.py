import json
import sys
from pathlib import Path
from types import SimpleNamespace

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts" / "eco"))

import assign  # noqa: E402
import cut  # noqa: E402
import def_edit  # noqa: E402
import liberty  # noqa: E402
import logic  # noqa: E402
import mapping  # noqa: E402
import netlist  # noqa: E402
import patch as eco  # noqa: E402
import route_check  # noqa: E402

CASES = ROOT / "tests" / "cases" / "eco"
LOGIC = CASES / "logic"
MAPPING = CASES / "mapping"
STDCELL = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
STDCELL_LEF = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
TECH_LEF = Path("/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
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


def test_assignment_exchanges_spares_within_reach():
    # the first gate takes a, the nearer; the second has only b left, 450 um away, so the first
    # moves to b (200 um) and the second takes a (150 um)
    clusters = [{"name": name, "x_um": x, "y_um": 0, "tielo": {"inst": f"lo_{name}", "net": f"{name}_lo"},
                 "tiehi": {"inst": f"hi_{name}"}, "spares": [{"inst": spare, "kind": "nand2_1", "outputs": ["Y"]}]}
                for name, x, spare in (("c0", 0, "a"), ("c1", 300, "b"))]
    placement = SimpleNamespace(cells={"a": (0.0, 0.0), "b": (300.0, 0.0), "lo_c0": (0.0, 0.0),
                                       "lo_c1": (300.0, 0.0)})
    spares = assign.Spares({"reach_um": 200, "clusters": clusters}, placement, SimpleNamespace(instances={}))
    work = assign.Assignment(None, placement, spares, "t")
    first, second = assign.Item("first", "nand2_1", "gate"), assign.Item("second", "nand2_1", "gate")
    first.spare = work.take_within_reach(first, (100.0, 0.0), [])
    assert first.spare["inst"] == "a"
    second.spare = work.take_within_reach(second, (-150.0, 0.0), [(first, (100.0, 0.0))])
    assert (first.spare["inst"], second.spare["inst"]) == ("b", "a")
    assert first.position == (300.0, 0.0)
    third = assign.Item("third", "nand2_1", "gate")
    with pytest.raises(assign.AssignError, match="no free spare nand2_1 left"):
        work.take_within_reach(third, (0.0, 0.0), [(first, (100.0, 0.0)), (second, (-150.0, 0.0))])


HELD_VIA_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_held ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 15120 ) ;
COMPONENTS 2 ;
    - u_drv sg13g2_buf_1 + PLACED ( 2400 3780 ) N ;
    - u_a sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - n_a ( u_drv X ) ( u_a A ) + USE SIGNAL
      + ROUTED Metal2 ( 3840 6300 ) ( * 11340 )
      NEW Metal3 ( 3840 11340 ) ( 10080 * )
      NEW Metal4 ( 10080 7560 ) ( * 11340 )
      NEW Metal2 ( 10080 5460 ) ( * 7560 )
      NEW Metal3 ( 10080 7560 ) RECT ( 45 -100 565 100 )
      NEW Metal2 ( 3840 11340 ) Via2_YX
      NEW Metal3 ( 10080 11340 ) Via3_XY
      NEW Metal3 ( 10080 7560 ) Via3_XY
      NEW Metal2 ( 10080 7560 ) Via2_YX
      NEW Metal1 ( 3840 6300 ) Via1_YY
      NEW Metal1 ( 10080 5460 ) Via1_XY ;
END NETS
END DESIGN
"""


def test_trim_keeps_metal3_pad_of_held_via(tmp_path):
    # the sink leaves through Via2 and Via3 to a Metal4 spine: the Metal2 wire and Via2 go back to
    # the held Via3, whose Metal3 patch stays for minimum area
    path = tmp_path / "held.def"
    path.write_text(HELD_VIA_DEF)
    design = def_edit.Design(str(path))
    library = def_edit.load_library([str(TECH_LEF), str(STDCELL_LEF)], design)
    net = design.net("n_a")
    net.connections = [(inst, pin) for inst, pin in net.connections if inst != "u_a"]
    removed = def_edit.cut(net, def_edit.pin_shapes(design, library, "u_a", "A"), library, design, True,
                           net.connections)
    gone = {" ".join(statement) for statement in removed}
    kept = {" ".join(statement) for statement in net.statements}
    assert gone == {"Metal1 ( 10080 5460 ) Via1_XY", "Metal2 ( 10080 5460 ) ( 10080 7560 )",
                    "Metal2 ( 10080 7560 ) Via2_YX"}
    assert "Metal3 ( 10080 7560 ) RECT ( 45 -100 565 100 )" in kept
    assert "Metal3 ( 10080 7560 ) Via3_XY" in kept


STUB_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_stub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 15120 ) ;
COMPONENTS 3 ;
    - u_drv sg13g2_buf_1 + PLACED ( 2400 3780 ) N ;
    - u_a sg13g2_inv_1 + PLACED ( 9600 7560 ) FS ;
    - u_b sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - n_a ( u_drv X ) ( u_a A ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 3840 5090 ) ( * 6300 )
      NEW Metal3 ( 3840 5090 ) ( 10080 * )
      NEW Metal2 ( 10080 5090 ) ( * 5460 )
      NEW Metal2 ( 10080 5460 ) ( * 9660 )
      NEW Metal2 ( 3840 5090 ) Via2_YX
      NEW Metal2 ( 10080 5090 ) Via2_YX
      NEW Metal1 ( 3840 6300 ) Via1_YY
      NEW Metal1 ( 10080 5460 ) Via1_XY
      NEW Metal1 ( 10080 9660 ) Via1_XY ;
END NETS
END DESIGN
"""


def test_trim_keeps_wire_for_min_area(tmp_path):
    # u_a leaves; the Metal2 stub from Via2 to u_b's Via1 is 0.135 um2 alone, so 95 nm of the
    # trimmed wire stays on it for the 0.144 um2 minimum, well clear of u_a's pin
    path = tmp_path / "stub.def"
    path.write_text(STUB_DEF)
    design = def_edit.Design(str(path))
    library = def_edit.load_library([str(TECH_LEF), str(STDCELL_LEF)], design)
    net = design.net("n_a")
    net.connections = [(inst, pin) for inst, pin in net.connections if inst != "u_a"]
    removed = def_edit.cut(net, def_edit.pin_shapes(design, library, "u_a", "A"), library, design, True,
                           net.connections)
    assert {" ".join(statement) for statement in removed} == {"Metal1 ( 10080 9660 ) Via1_XY",
                                                              "Metal2 ( 10080 5460 ) ( 10080 9660 )"}
    kept = [" ".join(statement) for statement in net.statements]
    assert "Metal2 ( 10080 5460 ) ( 10080 5555 )" in kept
    stub = [rect for statement in net.statements[2:]
            for layer, rect in def_edit.element_shapes(statement, net, library, design)
            if layer == "Metal2" and rect[0] > 9000]
    assert def_edit.union_area(stub) >= library.layers["Metal2"]["area"] > def_edit.union_area(stub[:-1])


SPLICE_HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_splice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 15120 ) ;
COMPONENTS 3 ;
    - u_drv sg13g2_buf_1 + PLACED ( 2400 3780 ) N ;
    - u_a sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 16800 3780 ) N ;
END COMPONENTS
NETS 1 ;
    - n_a ( u_drv X ) ( u_a A ) ( u_b A ) + USE SIGNAL
"""
SPLICE_HELD = """      + ROUTED Metal2 ( 3840 6300 ) ( * 7560 )
      NEW Metal3 ( 3840 7560 ) ( 10080 * )
      NEW Metal2 ( 10080 5460 ) ( * 7560 )
      NEW Metal2 ( 3840 7560 ) Via2_YX
      NEW Metal2 ( 10080 7560 ) Via2_YX
      NEW Metal1 ( 3840 6300 ) Via1_YY
      NEW Metal1 ( 10080 5460 ) Via1_XY ;
END NETS
END DESIGN
"""
# the router's own via on u_drv/X, 290 nm below the held one
SPLICE_UP = """      + ROUTED Metal1 ( 3840 6010 ) Via1_XY
      NEW Metal2 ( 3840 6010 ) ( * 6720 )
      NEW Metal2 ( 3840 6720 ) Via2_YX
      NEW Metal3 ( 3840 6720 ) ( 17280 * )
      NEW Metal2 ( 17280 6720 ) Via2_YX
      NEW Metal2 ( 17280 5460 ) ( * 6720 )
      NEW Metal1 ( 17280 5460 ) Via1_XY ;
END NETS
END DESIGN
"""
SPLICE_DOWN = SPLICE_UP.replace("( 3840 6010 ) ( * 6720 )", "( 3840 4620 ) ( * 6010 )").replace(
    "( 3840 6720 ) Via2_YX", "( 3840 4620 ) Via2_YX").replace("( 3840 6720 ) ( 17280 * )", "( 3840 4620 ) ( 17280 * )")
SPLICE_DRC = """violation type: Cut Spacing
\tsrcs: net:n_a
\tbbox = (3.7450, 6.1050) - (3.9350, 6.2050) on Layer Via1
"""


@pytest.mark.parametrize("routed, left_out", [(SPLICE_UP, 1), (SPLICE_DOWN, 0)])
def test_splice_leaves_out_via_beside_held_via(tmp_path, routed, left_out):
    # the new via goes only where held wiring joins its upper metal to the pin; a piece that leaves
    # it downward would lose the pin, so the violation stays
    (tmp_path / "patched.def").write_text(SPLICE_HEAD + SPLICE_HELD)
    (tmp_path / "routed.def").write_text(SPLICE_HEAD.replace("( u_a A ) ", "") + routed)
    (tmp_path / "drc.rpt").write_text(SPLICE_DRC)
    report, count, remaining = def_edit.splice(
        str(tmp_path / "patched.def"), str(tmp_path / "routed.def"), {"route": {"n_a": {}}},
        str(tmp_path / "eco.def"), [str(TECH_LEF), str(STDCELL_LEF)], str(tmp_path / "drc.rpt"))
    assert count == left_out and len(remaining) == 1 - left_out
    assert report == [("n_a", 7 - left_out)]
    text = (tmp_path / "eco.def").read_text()
    assert ("( 3840 6010 ) Via1_XY" in text) == (not left_out)
    assert "( 3840 6300 ) Via1_YY" in text


# the same via landed on the pin by a wire and by a patch that reaches 5 nm past the pin's edge
LANDING = """      NEW Metal1 ( 3780 6010 ) ( 3840 * )
      NEW Metal1 ( 3840 6010 ) RECT ( -160 -105 -145 105 )
"""
SPLICE_LANDED = SPLICE_UP.replace("Via1_XY\n", "Via1_XY\n" + LANDING, 1)
# the landing also joins a second router via, which then needs it
SPLICE_SHARED = SPLICE_LANDED.replace("( 3780 6010 ) ( 3840 * )", "( 3200 6010 ) ( 3840 * )").replace(
    "Via1_XY\n", "Via1_XY\n      NEW Metal1 ( 3200 6010 ) Via1_XY\n", 1)


def spacing_problems(base_path, eco_path):
    base = def_edit.Design(str(base_path))
    eco_design = def_edit.Design(str(eco_path))
    library = def_edit.load_library([str(TECH_LEF), str(STDCELL_LEF)], eco_design)
    net = eco_design.net("n_a")
    held = {" ".join(statement) for statement in def_edit.normalized(base.net("n_a"), library, base)}
    changed = [("n_a", layer, rect, True) for statement in def_edit.normalized(net, library, eco_design)
               if " ".join(statement) not in held
               for layer, rect, _ in def_edit.statement_shapes(statement, net, library, eco_design)]
    return route_check.spacing_faults(base, eco_design, library, {"n_a"}, changed)[0]


@pytest.mark.parametrize("routed, left_out", [(SPLICE_LANDED, 3), (SPLICE_SHARED, 0)])
def test_splice_leaves_out_landing_with_via(tmp_path, routed, left_out):
    # the via goes with its landing, which left behind would stand 5 nm off the pin; a landing that
    # another new via needs keeps the via and its violation
    (tmp_path / "patched.def").write_text(SPLICE_HEAD + SPLICE_HELD)
    (tmp_path / "routed.def").write_text(SPLICE_HEAD.replace("( u_a A ) ", "") + routed)
    (tmp_path / "drc.rpt").write_text(SPLICE_DRC)
    notes = []
    report, count, remaining = def_edit.splice(
        str(tmp_path / "patched.def"), str(tmp_path / "routed.def"), {"route": {"n_a": {}}},
        str(tmp_path / "eco.def"), [str(TECH_LEF), str(STDCELL_LEF)], str(tmp_path / "drc.rpt"), notes)
    pieces = routed.count("\n") - 2
    assert (count, len(remaining), len(notes)) == ((1, 0, 3) if left_out else (0, 1, 0))
    assert report == [("n_a", pieces - left_out)]
    text = (tmp_path / "eco.def").read_text()
    assert ("( 3840 6010 ) Via1_XY" in text) == (not left_out)
    if left_out:
        assert "RECT ( -160 -105 -145 105 )" not in text and "( 3780 6010 )" not in text
        assert spacing_problems(tmp_path / "patched.def", tmp_path / "eco.def") == []


def test_spacing_check_sees_landing_left_behind(tmp_path):
    # the via left out alone: its patch stands 5 nm off u_drv/X
    (tmp_path / "patched.def").write_text(SPLICE_HEAD + SPLICE_HELD)
    pieces = SPLICE_LANDED.replace("      + ROUTED Metal1 ( 3840 6010 ) Via1_XY\n", "")
    (tmp_path / "eco.def").write_text(SPLICE_HEAD + SPLICE_HELD.split(" ;\nEND NETS")[0] + "\n" + pieces)
    problems = spacing_problems(tmp_path / "patched.def", tmp_path / "eco.def")
    assert problems and all(problem.startswith("Metal1: space 0.005 um") for problem in problems)


HOLD_REFERENCE = """module eco_patch (in0, in1, in2, in3, out0);
  input in0;
  input in1;
  input in2;
  input in3;
  output out0;
  wire w0;
  wire w1;
  wire v0;
  sg13g2_inv_1 complement_0 (.A(in2), .Y(v0));
  sg13g2_nand2_1 g0 (.Y(w0), .A(in0), .B(in1));
  sg13g2_a22oi_1 g1 (.Y(w1), .A1(in2), .A2(w0), .B1(in3), .B2(v0));
  sg13g2_inv_1 g2 (.Y(out0), .A(w1));
endmodule
"""
HOLD_MAPPED = """module eco_patch(in0, in1, in2, in3,
    out0);
  input in0;
  input in1;
  input in2;
  input in3;
  output out0;
  sg13g2_nand2_1 _1_ (
    .Y(out0),
    .A(in0),
    .B(in1)
  );
endmodule
"""


@pytest.mark.parametrize("value, differing", [(1, []), (0, ["out0"])])
def test_hold_mux_takes_enable_last(cells, value, differing):
    # out0 is in3 held while in2 is low; the data alone is mapped and the spare mux2_1 adds in2
    text = mapping.hold_muxes(HOLD_MAPPED, [("out0", "in2", "in3", value)])
    assert "output out0;" in text and "wire out0_data;" in text
    assert mapping.check(HOLD_REFERENCE, text, cells)[0] == differing
    module = netlist.parse(text)["eco_patch"]
    assert sorted(instance.cell for instance in module.instances.values()) == ["sg13g2_mux2_1", "sg13g2_nand2_1"]
