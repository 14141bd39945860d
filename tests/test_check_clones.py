# ---------------------------------------------------------------------------
# test_check_clones.py  Broadcast copy check on small netlists
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_clones.py"

GOOD = """module top (clk, d, e, q);
  input clk;
  input d;
  input e;
  output q;
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(e), .SE(n0), .GCLK(g0));
  ICGx1_ASAP7_75t_L gate_clone_B (.CLK(clk), .ENA(e), .SE(n0), .GCLK(g1));
  BUFx2_ASAP7_75t_L buf1 (.A(g1), .Y(g2));
  BUFx2_ASAP7_75t_L buf2 (.A(d), .Y(d1));
  SDFHx1_ASAP7_75t_L \\r[0]  (.CLK(g0), .QN(q0), .D(d), .SE(n0), .SI(n0));
  SDFHx1_ASAP7_75t_L \\r[0]_clone_B  (.CLK(g2), .QN(q1), .D(d1), .SE(n0), .SI(n0));
  TIELOx1_ASAP7_75t_L t0 (.L(z0));
  TIELOx1_ASAP7_75t_L t1 (.L(z1));
  SDFHx1_ASAP7_75t_L \\r[1]  (.CLK(g0), .QN(q2), .D(z0), .SE(n0), .SI(n0));
  SDFHx1_ASAP7_75t_L \\r[1]_clone_B  (.CLK(g2), .QN(q3), .D(z1), .SE(n0), .SI(n0));
endmodule
"""


def run(tmp_path, text, *args):
    netlist = tmp_path / "top.v"
    netlist.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), *args], capture_output=True, text=True)


# Functions of a few cells, in the form of the kit's Liberty files
LIBERTY = """library (cells) {
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (OR2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A) + (B)"; }
  }
  cell (NOR2xp33_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(!A * !B)"; }
  }
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "(!A)"; }
  }
}
"""

# The register loads AND(a, b); the repair rebuilt the copy's logic
REBUILT = GOOD.replace("  BUFx2_ASAP7_75t_L buf2 (.A(d), .Y(d1));", """  AND2x2_ASAP7_75t_L and1 (.A(d), .B(e), .Y(d0));
  INVx1_ASAP7_75t_L inv1 (.A(d), .Y(dn));
  INVx1_ASAP7_75t_L inv2 (.A(e), .Y(en));
  NOR2xp33_ASAP7_75t_L nor1 (.A(dn), .B(en), .Y(d1));""").replace(
    "SDFHx1_ASAP7_75t_L \\r[0]  (.CLK(g0), .QN(q0), .D(d),", "SDFHx1_ASAP7_75t_L \\r[0]  (.CLK(g0), .QN(q0), .D(d0),")


def test_rebuilt_logic_of_the_same_function_passes(tmp_path):
    liberty = tmp_path / "cells.lib"
    liberty.write_text(LIBERTY)
    result = run(tmp_path, REBUILT, "--liberty", str(liberty))
    assert result.returncode == 0, result.stdout
    assert "0 faults, 1 with rebuilt logic of the same function" in result.stdout


def test_rebuilt_logic_of_another_function_fails(tmp_path):
    liberty = tmp_path / "cells.lib"
    liberty.write_text(LIBERTY.replace('"(!A * !B)"', '"(!A) + (!B)"'))
    result = run(tmp_path, REBUILT, "--liberty", str(liberty))
    assert result.returncode == 1
    assert "a different function" in result.stdout


def test_rebuilt_logic_without_liberty_fails(tmp_path):
    result = run(tmp_path, REBUILT)
    assert result.returncode == 1
    assert "cannot decide" in result.stdout


def test_copies_pass(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    assert "3 copies of 3 registers, 0 faults" in result.stdout


def test_rewired_copy_fails(tmp_path):
    result = run(tmp_path, GOOD.replace(".D(d1)", ".D(e)"))
    assert result.returncode == 1
    assert "D is e" in result.stdout


def test_tie_of_other_value_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("TIELOx1_ASAP7_75t_L t1 (.L(z1))", "TIEHIx1_ASAP7_75t_L t1 (.H(z1))"))
    assert result.returncode == 1


def test_copy_on_other_clock_fails(tmp_path):
    result = run(tmp_path, GOOD.replace(".CLK(g2), .QN(q1)", ".CLK(clk), .QN(q1)"))
    assert result.returncode == 1
    assert "clocked behind" in result.stdout


def test_no_copy_fails(tmp_path):
    result = run(tmp_path, GOOD.replace("_clone_B", "_copy"))
    assert result.returncode == 1


def test_gate_copy_on_other_enable_fails(tmp_path):
    result = run(tmp_path, GOOD.replace(".ENA(e), .SE(n0), .GCLK(g1)", ".ENA(d), .SE(n0), .GCLK(g1)"))
    assert result.returncode == 1
    assert "ENA is d" in result.stdout
