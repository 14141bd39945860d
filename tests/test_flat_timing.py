# ---------------------------------------------------------------------------
# test_flat_timing.py  Flat timing check on good and faulty reports
# ---------------------------------------------------------------------------
"""The flat timing check must pass a clean pair of reports and fail on each
fault that a report can hold.

The reports are written here in the layout of flat_timing.tcl, so no layout
run is needed. The same faults from real inputs (a tightened clock, and a
tile SPEF whose names belong to another netlist) run with
`make flat-timing-negative`.
"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_flat_timing.py"
TILES = [f"u_tile_{index}" for index in range(16)]

TOP_PATH = "u_issue.plane_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_broadcast.data_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)"
INTO_TILE = "u_broadcast.data_q[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L) u_tile_3/bc_s1[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)"
OUT_OF_TILE = "u_tile_3/u_coverage.px_cov[4]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L) scan_out[52] (output)"


def path_block(title, lines):
    header = ["Startpoint                           Endpoint                               Slack", "-" * 80]
    return [f"begin        {title}"] + header + lines + ["", f"end          {title}"]


def report_lines(mode="func", corners=("slow", "fast"), setup=52.4, hold=6.1, purpose="signoff",
                 top_spef="build/top/final/rast_top.spef", annotation=None, tiles=TILES, tile_cells=28629):
    lines = ["flat_timing rast_top", f"mode         {mode}", f"purpose      {purpose}",
             "top_netlist  build/top/final/rast_top.v", f"top_spef     {top_spef}",
             "tile_netlist build/tile/final/rast_tile.v", "tile_spef    build/tile/final/rast_tile.spef",
             "sdc          constraints/rast_top.sdc", f"corners      {' '.join(corners)}",
             f"tiles        {len(tiles)} {' '.join(tiles)}"]
    lines += [f"tile_cells   {tile} {tile_cells}" for tile in tiles]
    lines.append("top_cells    62154")
    lines.append("reference    u_traverser.g_fifo[4].entry[2]$_DFF_P_/CLK 0.15 ps from the mean of 9775 top registers")
    annotation = annotation or {}
    for owner in ["top"] + list(tiles):
        unannotated, partial = annotation.get(owner, (0, 0))
        lines.append(f"annotation   {owner:<10} unannotated {unannotated:6d} partial {partial:6d} dangling {47:6d} "
                     f"constant {4:6d}")
    for corner in corners:
        lines.append(f"slack        {corner:<5} setup_wns_ps {setup:10.2f} setup_tns_ps {min(setup, 0) * 3:12.2f} "
                     f"hold_wns_ps {hold:10.2f} hold_tns_ps {min(hold, 0) * 2:12.2f}")
    lines += ["tile_ends    55024", "tile_pins    8848"]
    for corner in corners:
        for check, worst in (("setup", setup), ("hold", hold)):
            lines += path_block(f"{check} {corner} all", [f"{TOP_PATH} {worst:8.2f}", f"{INTO_TILE} {worst + 4:8.2f}"])
            lines += path_block(f"{check} {corner} tile_start", [f"{OUT_OF_TILE} {worst + 9:8.2f}"])
            lines += path_block(f"{check} {corner} tile_end", [f"{INTO_TILE} {worst + 4:8.2f}"])
            lines += path_block(f"{check} {corner} crossing", [f"{INTO_TILE} {worst + 4:8.2f}",
                                                               f"{OUT_OF_TILE} {worst + 9:8.2f}"])
    return lines + ["complete"]


def run_check(tmp_path, reports, *options):
    paths = []
    for index, lines in enumerate(reports):
        path = tmp_path / f"flat_{index}.rpt"
        path.write_text("\n".join(lines) + "\n")
        paths.append(str(path))
    result = subprocess.run([sys.executable, str(CHECK), *paths, *options], capture_output=True, text=True)
    return result.returncode, result.stdout


def good_pair(**changes):
    return [report_lines(mode="func", **changes), report_lines(mode="shift", setup=3779.2)]


# ===========================================================================
# Clean reports
# ===========================================================================

def test_clean_reports_pass(tmp_path):
    status, output = run_check(tmp_path, good_pair())
    assert status == 0, output
    assert "check_flat_timing: PASS" in output
    assert "development" not in output
    assert "(top to u_tile_3)" in output
    assert "(u_tile_3 to top)" in output


def test_one_corner_a_session_passes(tmp_path):
    reports = [report_lines(mode=mode, corners=(corner,)) for mode in ("func", "shift") for corner in ("slow", "fast")]
    status, output = run_check(tmp_path, reports)
    assert status == 0, output


# ===========================================================================
# Slack
# ===========================================================================

@pytest.mark.parametrize("changes, fault", [
    ({"setup": -3.2}, "func slow: setup WNS -3.20 ps"),
    ({"hold": -0.4}, "func fast: hold WNS -0.40 ps"),
])
def test_negative_slack_fails(tmp_path, changes, fault):
    status, output = run_check(tmp_path, good_pair(**changes))
    assert status == 1
    assert fault in output


def test_worst_path_must_match_wns(tmp_path):
    lines = report_lines()
    at = lines.index("begin        setup slow all") + 3
    lines[at] = f"{TOP_PATH}    80.00"
    lines[at + 1] = f"{INTO_TILE}    81.00"
    status, output = run_check(tmp_path, [lines, report_lines(mode="shift")])
    assert status == 1
    assert "worst setup path does not match the setup WNS" in output


def test_tile_path_below_wns_fails(tmp_path):
    lines = report_lines()
    at = lines.index("begin        hold fast tile_start") + 3
    lines[at] = f"{OUT_OF_TILE}    -2.00"
    status, output = run_check(tmp_path, [lines, report_lines(mode="shift")])
    assert status == 1
    assert "a tile hold path lies below the hold WNS" in output


# ===========================================================================
# Parasitics and linking
# ===========================================================================

def test_unannotated_tile_fails(tmp_path):
    status, output = run_check(tmp_path, good_pair(annotation={"u_tile_7": (31000, 0)}))
    assert status == 1
    assert "31000 drivers of u_tile_7 have no parasitics" in output


def test_partial_annotation_fails(tmp_path):
    status, output = run_check(tmp_path, good_pair(annotation={"top": (0, 529)}))
    assert status == 1
    assert "529 drivers of top are annotated only in part" in output


def test_unannotated_top_fails(tmp_path):
    status, output = run_check(tmp_path, good_pair(annotation={"top": (12, 0)}))
    assert status == 1
    assert "12 drivers of top have no parasitics" in output


def test_missing_tile_instance_fails(tmp_path):
    status, output = run_check(tmp_path, good_pair(tiles=TILES[:15]))
    assert status == 1
    assert "15 tile instances linked, expected 16" in output


def test_empty_tile_fails(tmp_path):
    status, output = run_check(tmp_path, good_pair(tile_cells=0))
    assert status == 1
    assert "u_tile_0 has no cells" in output


# ===========================================================================
# Development runs
# ===========================================================================

def development_pair(**changes):
    return [report_lines(mode=mode, purpose="development", top_spef="none",
                         annotation={"top": (63544, 529), "u_tile_15": (0, 24)}, **changes)
            for mode in ("func", "shift")]


def test_development_run_is_refused_by_default(tmp_path):
    status, output = run_check(tmp_path, development_pair())
    assert status == 1
    assert "written for development" in output


def test_development_run_is_marked(tmp_path):
    status, output = run_check(tmp_path, development_pair(), "--development")
    assert status == 0, output
    assert "PASS (development run, no sign-off figure)" in output


def test_development_run_still_judges_tiles(tmp_path):
    reports = development_pair()
    reports[0] = report_lines(purpose="development", top_spef="none", annotation={"u_tile_2": (900, 0)})
    status, output = run_check(tmp_path, reports, "--development")
    assert status == 1
    assert "900 drivers of u_tile_2 have no parasitics" in output


def test_signoff_run_without_top_parasitics_fails(tmp_path):
    status, output = run_check(tmp_path, good_pair(top_spef="none"))
    assert status == 1
    assert "sign-off run without top parasitics" in output


# ===========================================================================
# Missing and unparsed reports
# ===========================================================================

def test_missing_report_file_fails(tmp_path):
    lines = report_lines()
    path = tmp_path / "flat_func.rpt"
    path.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(CHECK), str(path), str(tmp_path / "flat_shift.rpt")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot be read" in result.stdout
    assert "shift slow: no report" in result.stdout


def test_missing_mode_fails(tmp_path):
    status, output = run_check(tmp_path, [report_lines()])
    assert status == 1
    assert "shift fast: no report" in output


def test_repeated_mode_fails(tmp_path):
    status, output = run_check(tmp_path, good_pair() + [report_lines()])
    assert status == 1
    assert "func slow: reported twice" in output


def test_truncated_report_fails(tmp_path):
    lines = report_lines()
    cut = lines.index("begin        hold fast all")
    status, output = run_check(tmp_path, [lines[:cut], report_lines(mode="shift")])
    assert status == 1
    assert "report ends early" in output


def test_empty_report_fails(tmp_path):
    status, output = run_check(tmp_path, [[], report_lines(mode="shift")])
    assert status == 1
    assert "no flat timing report" in output


@pytest.mark.parametrize("old, new, fault", [
    ("slack        slow ", "slack        slow  setup_wns_ps nan", "malformed slack line"),
    ("annotation   u_tile_4 ", "annotation   u_tile_4 unannotated", "malformed annotation line"),
    ("begin        setup fast tile_end", "begin        setup fast tile_ends", "'setup fast tile_ends' have no end"),
    ("tile_ends ", "tile_end", "unknown line"),
])
def test_malformed_line_fails(tmp_path, old, new, fault):
    lines = report_lines()
    at = next(index for index, line in enumerate(lines) if line.startswith(old))
    lines[at] = new
    status, output = run_check(tmp_path, [lines, report_lines(mode="shift")])
    assert status == 1
    assert fault in output


def test_unparsed_path_line_fails(tmp_path):
    lines = report_lines()
    at = lines.index("begin        setup slow tile_end") + 3
    lines[at] = "Error: report_checks could not find the pins"
    status, output = run_check(tmp_path, [lines, report_lines(mode="shift")])
    assert status == 1
    assert "unparsed line" in output


def test_missing_slack_line_fails(tmp_path):
    lines = [line for line in report_lines() if not line.startswith("slack        fast")]
    status, output = run_check(tmp_path, [lines, report_lines(mode="shift")])
    assert status == 1
    assert "no slack line for corner fast" in output


def test_missing_port_reference_fails(tmp_path):
    # A report without the top's own port reference was timed against the
    # tiles' registers too
    lines = [line for line in report_lines() if not line.startswith("reference")]
    status, output = run_check(tmp_path, [lines])
    assert status == 1 and "no 'reference' line" in output
