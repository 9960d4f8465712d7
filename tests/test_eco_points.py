# ---------------------------------------------------------------------
# test_eco_points.py  ECO edits at named points on a small netlist
# ---------------------------------------------------------------------
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEF = PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"
LIBERTY = sorted((PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_RVT_SS_*.lib*"))

# The routed netlist: a register whose output an inverter drives to a
# second register. The changed one puts a kept module between them that
# ANDs the output with an input port.
ROUTED = """module top (clk, a, b);
  input clk; input a; input b;
  wire q1; wire n1; wire q2;
  SDFHx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(clk), .D(a), .SE(1'b0), .SI(1'b0), .QN(q1));
  INVx1_ASAP7_75t_R _1_ (.A(q1), .Y(n1));
  SDFHx1_ASAP7_75t_R \\r2$_DFF_P_  (.CLK(clk), .D(n1), .SE(1'b0), .SI(1'b0), .QN(q2));
endmodule
"""
CHANGED = """module top (clk, a, b);
  input clk; input a; input b;
  wire q1; wire n1; wire m1; wire q2;
  DFFHQNx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(clk), .D(a), .QN(q1));
  INVx1_ASAP7_75t_R _1_ (.A(q1), .Y(n1));
  AND2x2_ASAP7_75t_R \\u_mask._2_  (.A(n1), .B(b), .Y(m1));
  DFFHQNx1_ASAP7_75t_R \\r2$_DFF_P_  (.CLK(clk), .D(m1), .QN(q2));
endmodule
"""
MODULES = """module mask (value, enable, masked);
  input value; input enable; output masked;
  AND2x2_ASAP7_75t_R _2_ (.A(value), .B(enable), .Y(masked));
endmodule
module top (clk, a, b);
  input clk; input a; input b;
  wire q1; wire n1; wire m1; wire q2;
  DFFHQNx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(clk), .D(a), .QN(q1));
  INVx1_ASAP7_75t_R _1_ (.A(q1), .Y(n1));
  mask \\u_mask  (.value(n1), .enable(b), .masked(m1));
  DFFHQNx1_ASAP7_75t_R \\r2$_DFF_P_  (.CLK(clk), .D(m1), .QN(q2));
endmodule
"""
# A changed netlist with a new register r3 behind the kept module, which
# r2 reads through an inverter
CHANGED_NEW = """module top (clk, a, b);
  input clk; input a; input b;
  wire q1; wire n1; wire m1; wire q3; wire n3; wire q2;
  DFFHQNx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(clk), .D(a), .QN(q1));
  INVx1_ASAP7_75t_R _1_ (.A(q1), .Y(n1));
  AND2x2_ASAP7_75t_R \\u_mask._2_  (.A(n1), .B(b), .Y(m1));
  DFFHQNx1_ASAP7_75t_R \\r3$_DFF_P_  (.CLK(clk), .D(m1), .QN(q3));
  INVx1_ASAP7_75t_R _3_ (.A(q3), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \\r2$_DFF_P_  (.CLK(clk), .D(n3), .QN(q2));
endmodule
"""
POINTS_LATER = """
def first(points):
    points.later("r3")
    points.rewire_data("r2")
def second(points):
    points.rewire_data("r3")
ROUNDS = [first, second]
"""
POINTS_GOOD = """
def only(points):
    points.part("mask")
    points.rewire_data("r2")
ROUNDS = [only]
"""
POINTS_MISSING = """
def only(points):
    points.rewire_data("r3")
ROUNDS = [only]
"""


def run_points(tmp_path, points_text, points_name="points.py", changed=CHANGED):
    for name, text in (("routed.v", ROUTED), ("changed.v", changed), ("modules.v", MODULES)):
        (tmp_path / name).write_text(text)
    if points_text is not None:
        (tmp_path / points_name).write_text(points_text)
    command = [sys.executable, str(ROOT / "flow" / "common" / "eco_points.py"),
               "--new", str(tmp_path / "changed.v"), "--modules", str(tmp_path / "modules.v"),
               "--module-pattern", "mask", "--layout", str(tmp_path / "routed.v"),
               "--points", str(tmp_path / points_name), "--lef", str(LEF),
               "--liberty", *[str(path) for path in LIBERTY], "--out", str(tmp_path / "edits.tcl")]
    return subprocess.run(command, capture_output=True, text=True)


# =====================================================================
# Tests
# =====================================================================
# A register input that takes the changed function gets one new cell, on
# the routed inverter's output, and the count by part names it.
def test_rewire_builds_only_the_new_cell(tmp_path):
    result = run_points(tmp_path, POINTS_GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    edits = (tmp_path / "edits.tcl").read_text()
    assert "eco_cell eco1_1 AND2x2_ASAP7_75t_R" in edits
    assert "eco_connect eco1_1 A {n1}" in edits
    assert "eco_rewire {r2$_DFF_P_} D {eco1_1_Y}" in edits
    assert "#      1 mask" in edits
    assert "differs" not in edits


# A new register that a point reaches in round 1 stands on its own output
# until round 2 gives it its data input, and builds nothing in round 1.
def test_later_register_takes_its_data_in_the_next_round(tmp_path):
    result = run_points(tmp_path, POINTS_LATER, changed=CHANGED_NEW)
    assert result.returncode == 0, result.stdout + result.stderr
    edits = (tmp_path / "edits.tcl").read_text()
    assert "eco_flop {r3$_DFF_P_} SDFHx1_ASAP7_75t_R {eco1_flop_1_QN} eco1_flop_1_QN" in edits
    assert "eco_rewire {r3$_DFF_P_} D {eco2_1_Y}" in edits
    assert "eco_connect eco2_1 A {n1}" in edits
    assert "differs" not in edits


# A point that names a register the routed netlist lacks stops the step
# with exit 1 and writes no edits.
def test_missing_register_fails(tmp_path):
    result = run_points(tmp_path, POINTS_MISSING)
    assert result.returncode == 1
    assert "no register r3" in result.stdout
    assert not (tmp_path / "edits.tcl").exists()


# A missing points script is an unreadable input: exit 2.
def test_missing_points_script_fails(tmp_path):
    result = run_points(tmp_path, None, "absent.py")
    assert result.returncode == 2
    assert "missing points script" in result.stdout
