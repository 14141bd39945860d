# ---------------------------------------------------------------------------
# test_check_handoff_sdc.py  Hand-off timing check on good and faulty reports
# ---------------------------------------------------------------------------
"""The hand-off check must pass a clean report and fail on every input
without a delay and every unconstrained endpoint, the reset inputs included.

The reports are written here in the layout of handoff_timing.tcl, so no
layout run is needed.
"""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_handoff_sdc.py"

RESET_ENDPOINTS = "{u_cdc.u_apb_reset.meta_q$_DFF_P_/D} {u_cdc.u_core_reset.meta_q$_DFF_P_/D}"
SETUP_PATH = "u_setup.delta1[2][23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) clk 15.009"


def report_lines(no_input_delay="0", unconstrained="0", setup=15.009, extra=()):
    lines = ["handoff_timing rast_top", "mode      func", "corner    slow",
             "netlist   build/handoff/rast_top/rast_top.v", "spef      build/handoff/rast_top/rast_top.spef",
             "sdc       build/handoff/rast_top/rast_top_func.sdc",
             "liberty   build/liberty_icg/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
             "liberty   build/handoff/rast_tile/rast_tile_slow.lib",
             f"no_input_delay        {no_input_delay}",
             f"unconstrained         {unconstrained}",
             *extra,
             "unannotated_drivers   0", "dangling_drivers      83", "partial_drivers       0",
             "ports                 1182",
             "reference             u_collector.out_data_q[7]$_DFF_P_/CLK 2190",
             f"worst_setup_ps          {setup:.3f}",
             "begin paths setup", SETUP_PATH, "end paths setup",
             "port_setup input rst_n 452.118",
             "worst_hold_ps          18.834",
             "begin paths hold", SETUP_PATH, "end paths hold",
             "complete"]
    return lines


def run_check(tmp_path, lines, setup_ns=0.015009):
    report = tmp_path / "rast_top_func_slow.rpt"
    report.write_text("\n".join(lines) + "\n")
    signoff = tmp_path / "report.json"
    signoff.write_text(json.dumps({"figures": {"setup_slack_func_SS_ns": setup_ns}}))
    result = subprocess.run([sys.executable, str(CHECK), str(report), "--signoff", f"rast_top={signoff}"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_report_passes(tmp_path):
    status, output = run_check(tmp_path, report_lines())
    assert status == 0, output
    assert "handoff-timing: PASS" in output


def test_reset_inputs_without_delay_fail(tmp_path):
    lines = report_lines(no_input_delay="2 presetn rst_n", unconstrained=f"2 {RESET_ENDPOINTS}")
    status, output = run_check(tmp_path, lines)
    assert status == 1, output
    assert "2 input ports have no input delay, for example presetn rst_n" in output
    assert "2 endpoints are unconstrained, for example {u_cdc.u_apb_reset.meta_q$_DFF_P_/D}" in output


def test_one_unconstrained_endpoint_fails(tmp_path):
    status, output = run_check(tmp_path, report_lines(unconstrained="1 {u_cdc.u_core_reset.meta_q$_DFF_P_/D}"))
    assert status == 1, output
    assert "1 endpoints are unconstrained" in output


def test_report_with_exempt_reset_lines_is_refused(tmp_path):
    extra = ["async_inputs          2 presetn rst_n", f"async_endpoints       2 {RESET_ENDPOINTS}"]
    status, output = run_check(tmp_path, report_lines(extra=extra))
    assert status == 1, output
    assert "unparsed line: async_inputs" in output


def test_setup_beyond_tolerance_fails(tmp_path):
    status, output = run_check(tmp_path, report_lines(setup=12.5))
    assert status == 1, output
    assert "more than 2.0 ps" in output
