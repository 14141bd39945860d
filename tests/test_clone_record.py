# ---------------------------------------------------------------------------
# test_clone_record.py  Clone record on a small netlist and DEF
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "clone_record.py"

GROUPS = {"A": [0, 1, 2, 3], "B": [4, 5, 6, 7]}
REGISTERS = ["valid_q", "data_q[0]", "data_q[1]", "tile_rst_n_q"]
PINS = {"valid_q": "bc_valid", "data_q[0]": "bc_data[0]", "data_q[1]": "bc_data[1]", "tile_rst_n_q": "rst_n"}


def copy_name(register, group):
    return register if group == "A" else f"{register}_clone_{group}"


def escaped(name):
    return f"\\{name} " if "[" in name else name


def net(register, group):
    return f"n_{register.replace('[', '_').replace(']', '')}_{group}"


def netlist():
    lines = ["module top (clk, d, scan_en);", "  input clk;", "  input [1:0] d;", "  input scan_en;",
             "  TIELOx1_ASAP7_75t_L tie (.L(zero));"]
    for register in REGISTERS:
        source = "zero" if register == "data_q[1]" else "d[0]"
        for group in GROUPS:
            copy = copy_name(register, group)
            lines.append(f"  SDFHx1_ASAP7_75t_L {escaped(copy)} (.CLK(clk), .D({source}), .SE(scan_en), "
                         f".SI(zero), .QN({net(register, group)}_qn));")
            lines.append(f"  INVx2_ASAP7_75t_L {escaped(copy + '_inv')} (.A({net(register, group)}_qn), "
                         f".Y({net(register, group)}));")
    for group, tiles in GROUPS.items():
        for tile in tiles:
            lines.append(f"  rast_tile u_tile_{tile} (.bc_valid({net('valid_q', group)}), "
                         f".bc_data({{{net('data_q[1]', group)}, {net('data_q[0]', group)}}}), "
                         f".rst_n({net('tile_rst_n_q', group)}), .clk(clk), .px_cov(p{tile}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def design(skip=()):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS 8 ;"]
    members = {group: [] for group in GROUPS}
    for index, register in enumerate(REGISTERS):
        for column, group in enumerate(GROUPS):
            copy = copy_name(register, group)
            if copy in skip:
                continue
            def_name = copy.replace("[", "\\[").replace("]", "\\]")
            members[group].append(def_name)
            lines.append(f"    - {def_name} SDFHx1_ASAP7_75t_L + PLACED ( {1000 + 50000 * column} {2000 + 270 * index} ) N ;")
    lines.append("END COMPONENTS")
    lines.append("GROUPS 2 ;")
    for group, names in members.items():
        lines.append(f"    - clone_{group} {' '.join(names)} + REGION clone_{group} ;")
    lines.append("END GROUPS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run(tmp_path, text, def_text):
    (tmp_path / "top.v").write_text(text)
    (tmp_path / "top.def").write_text(def_text)
    out = tmp_path / "clone_record.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "top.v"),
                             "--def", str(tmp_path / "top.def"), "--run", "test_run", "--commit", "0000000",
                             "--out", str(out)], capture_output=True, text=True)
    return result, out


def test_record_of_good_netlist(tmp_path):
    result, out = run(tmp_path, netlist(), design())
    assert result.returncode == 0, result.stdout
    assert "FIGURE clone_registers 4" in result.stdout
    assert "FIGURE clone_copies 8" in result.stdout
    assert "FIGURE clone_max_tiles 4" in result.stdout
    assert "FIGURE clone_registers_tied 1" in result.stdout
    lines = out.read_text().splitlines()
    assert "scripts/clone_record.py" in lines[0]
    assert lines[1] == "# run test_run at commit 0000000"
    rows = [line for line in lines if line.startswith("data_q[0],")]
    assert rows == ["data_q[0],data,register,A,data_q[0],1.000,2.270,N,4,"
                    "u_tile_0/bc_data[0] u_tile_1/bc_data[0] u_tile_2/bc_data[0] u_tile_3/bc_data[0]",
                    "data_q[0],data,register,B,data_q[0]_clone_B,51.000,2.270,N,4,"
                    "u_tile_4/bc_data[0] u_tile_5/bc_data[0] u_tile_6/bc_data[0] u_tile_7/bc_data[0]"]


def test_copy_on_five_tiles_fails(tmp_path):
    text = netlist().replace("rast_tile u_tile_4 (.bc_valid(n_valid_q_B)", "rast_tile u_tile_4 (.bc_valid(n_valid_q_A)")
    result, out = run(tmp_path, text, design())
    assert result.returncode == 1
    assert "valid_q: drives 5 tiles, over 4" in result.stdout
    assert not out.exists()


def test_pin_behind_logic_fails(tmp_path):
    text = netlist().replace("INVx2_ASAP7_75t_L valid_q_clone_B_inv", "AND2x2_ASAP7_75t_L valid_q_clone_B_inv")
    result, _ = run(tmp_path, text, design())
    assert result.returncode == 1
    assert "neither a register nor a repeater" in result.stdout
    assert "valid_q_clone_B: a copy that drives no tile pin" in result.stdout


def test_unplaced_copy_fails(tmp_path):
    result, _ = run(tmp_path, netlist(), design(skip=("tile_rst_n_q_clone_B",)))
    assert result.returncode == 1
    assert "tile_rst_n_q_clone_B: not placed in the DEF" in result.stdout


def test_copy_in_wrong_region_fails(tmp_path):
    text = design().replace("- clone_B valid_q_clone_B", "- clone_B ").replace("- clone_A valid_q", "- clone_A valid_q valid_q_clone_B")
    result, _ = run(tmp_path, netlist(), text)
    assert result.returncode == 1
    assert "valid_q_clone_B: placed in region group A" in result.stdout


def test_missing_def_fails(tmp_path):
    (tmp_path / "top.v").write_text(netlist())
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "top.v"),
                             "--def", str(tmp_path / "none.def"), "--run", "test_run",
                             "--out", str(tmp_path / "out.csv")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "missing" in result.stdout
