# ---------------------------------------------------------------------------
# test_check_vt_mix.py  SLVT share check on small netlists
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "check_vt_mix.py"


def netlist(lvt, slvt, rvt=0, physical=0):
    lines = ["module top (a, y);", "  input a;", "  output y;"]
    cells = [("INVx1_ASAP7_75t_L", lvt), ("INVx1_ASAP7_75t_SL", slvt), ("BUFx2_ASAP7_75t_R", rvt),
             ("TAPCELL_ASAP7_75t_SL", physical), ("FILLERxp5_ASAP7_75t_SL", physical)]
    index = 0
    for name, number in cells:
        for _ in range(number):
            lines.append(f"  {name} u{index} (.A(a), .Y(n{index}));")
            index += 1
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, text, *args):
    path = tmp_path / "netlist.v"
    path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *args], capture_output=True, text=True)


def test_share_at_limit_passes(tmp_path):
    result = run(tmp_path, netlist(68, 32, 0, 50))
    assert result.returncode == 0, result.stdout
    assert "SLVT share 32.0%" in result.stdout


def test_share_over_limit_fails(tmp_path):
    result = run(tmp_path, netlist(67, 33))
    assert result.returncode != 0
    assert "FAIL" in result.stdout


def test_physical_cells_do_not_count(tmp_path):
    result = run(tmp_path, netlist(90, 10, 0, 400))
    assert result.returncode == 0, result.stdout
    assert "cells 100 " in result.stdout


def test_netlist_without_cells_fails(tmp_path):
    result = run(tmp_path, "module top;\nendmodule\n")
    assert result.returncode != 0
