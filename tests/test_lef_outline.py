# ---------------------------------------------------------------------------
# test_lef_outline.py  L obstructions of the top's abstract
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "lef_outline.py"

L_DEF = """VERSION 5.8 ;
DESIGN rast_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 389760 ) ( 218976 389760 ) ( 218976 194880 ) ( 656928 194880 ) ( 656928 0 ) ;
END DESIGN
"""

LEF = """MACRO rast_top
  SIZE 656.928 BY 389.76 ;
  OBS
    LAYER M1 ;
     RECT  0 0 656.928 389.76 ;
    LAYER M2 ;
     RECT  0 0 656.928 389.76 ;
  END
END rast_top
"""


def run(tmp_path, def_text, lef_text):
    (tmp_path / "top.def").write_text(def_text)
    (tmp_path / "top.lef").write_text(lef_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(tmp_path / "top.def"),
                             "--lef", str(tmp_path / "top.lef")], capture_output=True, text=True)
    return result.returncode, result.stdout, (tmp_path / "top.lef").read_text()


def test_full_obstructions_become_the_l(tmp_path):
    status, output, lef = run(tmp_path, L_DEF, LEF)
    assert status == 0, output
    assert lef.count("RECT 0 0 656.928 194.88 ;") == 2
    assert lef.count("RECT 0 194.88 218.976 389.76 ;") == 2
    assert "389.76 ;\n    LAYER" not in lef.split("OBS")[1].split("RECT 0 194.88")[0]


def test_rectangular_die_fails(tmp_path):
    rectangle = L_DEF.replace("( 0 0 ) ( 0 389760 ) ( 218976 389760 ) ( 218976 194880 ) ( 656928 194880 ) ( 656928 0 )",
                              "( 0 0 ) ( 656928 389760 )")
    status, output, lef = run(tmp_path, rectangle, LEF)
    assert status == 1 and "six-corner" in output
    assert lef == LEF


def test_obstruction_in_notch_fails(tmp_path):
    bad = LEF.replace("    LAYER M2 ;\n", "    LAYER M3 ;\n     RECT 300 300 310 310 ;\n    LAYER M2 ;\n")
    status, output, _ = run(tmp_path, L_DEF, bad)
    assert status == 1 and "reaches into the notch" in output


def test_abstract_without_full_obstruction_fails(tmp_path):
    status, output, _ = run(tmp_path, L_DEF, LEF.replace("0 0 656.928 389.76", "0 0 10 10"))
    assert status == 1 and "no obstruction covers the whole macro" in output
