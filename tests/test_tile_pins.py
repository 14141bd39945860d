# ---------------------------------------------------------------------------
# test_tile_pins.py  Tile pin table on a small abstract and DEF
# ---------------------------------------------------------------------------

import csv
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "tile_pins.py"

LEF = """VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rast_tile
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.0 9.916 9.024 10.0 ;
    END
  END clk
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 8.0 10.0 8.024 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.0 1.0 2.216 9.0 ;
        RECT  4.7 1.0 4.916 9.0 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
  END
END rast_tile

END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_tile_0 rast_tile + FIXED ( 0 0 ) N ;
    - u_tile_1 rast_tile + FIXED ( 20000 0 ) FS ;
    - u_cell BUFx2_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
"""


def run(tmp_path, lef=LEF, def_text=DEF):
    (tmp_path / "tile.lef").write_text(lef)
    (tmp_path / "top.def").write_text(def_text)
    out = tmp_path / "tile_pins.csv"
    result = subprocess.run([sys.executable, str(SCRIPT), "--lef", str(tmp_path / "tile.lef"),
                             "--def", str(tmp_path / "top.def"), "--run", "test_run", "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def rows(out):
    lines = [line for line in out.read_text().splitlines() if not line.startswith("#")]
    return list(csv.DictReader(lines))


def test_table_of_good_abstract(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "FIGURE tile_signal_pins 2" in result.stdout
    assert "FIGURE tile_instances 2" in result.stdout
    assert "scripts/tile_pins.py" in out.read_text().splitlines()[0]
    table = {(row["record"], row["name"], row["x_um"]): row for row in rows(out)}
    assert table[("pin", "clk", "9.012")]["edge"] == "top"
    assert table[("pin", "scan_out[0]", "9.958")]["edge"] == "right"
    assert table[("pin", "scan_out[0]", "9.958")]["layer"] == "M4"
    assert table[("pin", "VDD", "2.108")]["edge"] == "interior"
    mirrored = table[("instance", "u_tile_1", "20.000")]
    assert (mirrored["orientation"], mirrored["corner_x_um"], mirrored["corner_y_um"]) == ("MX", "30.000", "0.000")
    assert table[("instance", "u_tile_0", "0.000")]["corner_x_um"] == "10.000"


def test_pin_without_geometry_fails(tmp_path):
    lef = LEF.replace("""    PORT
      LAYER M4 ;
        RECT  9.916 8.0 10.0 8.024 ;
    END
""", "")
    result, out = run(tmp_path, lef=lef)
    assert result.returncode == 1
    assert "pin scan_out[0]: no geometry" in result.stdout
    assert not out.exists()


def test_signal_pin_off_the_edges_fails(tmp_path):
    result, _ = run(tmp_path, lef=LEF.replace("RECT  9.0 9.916 9.024 10.0", "RECT  5.0 5.0 5.024 5.084"))
    assert result.returncode == 1
    assert "pin clk: shape at (5.000, 5.000) touches no edge" in result.stdout


def test_pin_in_a_corner_fails(tmp_path):
    result, _ = run(tmp_path, lef=LEF.replace("RECT  9.0 9.916 9.024 10.0", "RECT  9.916 9.916 10.0 10.0"))
    assert result.returncode == 1
    assert "touches top and right" in result.stdout


def test_unknown_orientation_fails(tmp_path):
    result, _ = run(tmp_path, def_text=DEF.replace("( 20000 0 ) FS", "( 20000 0 ) FW"))
    assert result.returncode == 1
    assert "orientation FW is not handled" in result.stdout


def test_missing_macro_fails(tmp_path):
    result, _ = run(tmp_path, lef=LEF.replace("rast_tile", "other_tile"))
    assert result.returncode == 1
    assert "no MACRO rast_tile" in result.stdout
