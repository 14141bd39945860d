# ---------------------------------------------------------------------------
# test_check_floorplan.py  Floorplan check on a small DEF and its faults
# ---------------------------------------------------------------------------
"""The floorplan check must pass a small correct placement and fail each fault.

The DEF is written from the floorplan generator's own plan, with one short
chain of top flops, so no layout run is needed.
"""

import importlib.util
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_floorplan.py"

spec = importlib.util.spec_from_file_location("rast_floorplan", ROOT / "flow" / "floorplan" / "rast_floorplan.py")
floorplan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(floorplan)

ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
FLOP = "SDFHx1_ASAP7_75t_L"
TILE = 74520


def write_def(path, plan, pins, chain_length=3, orient=None, moved_pin=None, die=None):
    die = die or plan["die"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rast_top ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in die) + " ;"]

    lines.append(f"REGIONS {len(plan['regions'])} ;")
    for name, region in plan["regions"].items():
        lines.append(f"    - {name} " + " ".join(f"( {b[0]} {b[1]} ) ( {b[2]} {b[3]} )" for b in region["boxes"]) + " ;")
    lines.append("END REGIONS")

    band_x, band_y = plan["band"][0] + 2000, plan["band"][1] + 2000
    components = [f"    - {t['instance']} rast_tile + FIXED ( {t['x']} {t['y']} ) "
                  f"{(orient or {}).get(t['instance'], ORIENT[t['orient']])} ;" for t in plan["tiles"]]
    components += [f"    - flop_{i} {FLOP} + PLACED ( {band_x + 1350 * (i % 20)} {band_y + 270 * (i // 20)} ) N ;"
                   for i in range(chain_length)]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]

    lines.append(f"PINS {len(pins)} ;")
    for pin in pins:
        x, y, layer, side = pin["x"], pin["y"], pin["layer"], pin["side"]
        if pin["name"] == moved_pin:
            x, y, side = plan["band"][0] + 500, 0, "bottom"
        half_w = 12 if layer in ("M4", "M5") else 16
        if side in ("left", "notch_vertical"):
            rect = (0, -half_w, 84, half_w) if side == "left" else (-84, -half_w, 0, half_w)
        else:
            rect = (-half_w, 0, half_w, 84) if side == "bottom" else (-half_w, -84, half_w, 0)
        lines += [f"    - {pin['name']} + NET {pin['name']} + DIRECTION INPUT + USE SIGNAL",
                  f"      + PORT + LAYER {layer} ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )",
                  f"        + FIXED ( {x} {y} ) N ;"]
    lines.append("END PINS")

    nets = ["    - clk ( PIN clk ) " + " ".join(f"( flop_{i} CLK )" for i in range(chain_length)) + " ;",
            "    - chain_in ( PIN scan_in[256] ) ( flop_0 SI ) ;"]
    nets += [f"    - chain_{i} ( flop_{i} QN ) ( flop_{i + 1} SI ) ;" for i in range(chain_length - 1)]
    nets.append(f"    - chain_out ( flop_{chain_length - 1} QN ) ( PIN scan_out[256] ) ;")
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


@pytest.fixture(scope="module")
def layout(tmp_path_factory):
    folder = tmp_path_factory.mktemp("floorplan")
    plan = floorplan.plan(TILE, TILE, 9000.0, 10000, 0.55, 507, 0.45)
    pins = floorplan.place_pins(plan, 288, 16)
    lef = folder / "cells.lef"
    lef.write_text(f"MACRO rast_tile\n  SIZE {TILE / 1000} BY {TILE / 1000} ;\nEND rast_tile\n"
                   f"MACRO {FLOP}\n  SIZE 1.35 BY 0.27 ;\nEND {FLOP}\n")
    return folder, plan, pins, lef


def run_check(def_file, lef):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--def", str(def_file), "--config", str(ROOT / "flow" / "top" / "config.mk"),
         "--limits", str(ROOT / "signoff" / "rast_top.limits.toml"), "--lef", str(lef)],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_placement_passes(layout):
    folder, plan, pins, lef = layout
    write_def(folder / "good.def", plan, pins)
    status, output = run_check(folder / "good.def", lef)
    assert status == 0, output
    assert output.splitlines()[-1] == "check_floorplan: PASS"


@pytest.mark.parametrize("fault, message", [
    ({"orient": {"u_tile_1": "N"}}, "orientation: u_tile_1 is N"),
    ({"moved_pin": "tri_data[0]"}, "pins: tri_data[0]"),
    ({"chain_length": 251}, "holds 251 flops"),
    ({"die": "half_notch"}, "is not a third"),
])
def test_each_fault_fails(layout, fault, message):
    folder, plan, pins, lef = layout
    if fault.get("die") == "half_notch":
        die = [list(p) for p in plan["die"]]
        die[2][1] = die[3][1] = die[2][1] + 4000
        fault = {"die": [tuple(p) for p in die]}
    write_def(folder / "bad.def", plan, pins, **fault)
    status, output = run_check(folder / "bad.def", lef)
    assert status == 1, output
    assert message in output
