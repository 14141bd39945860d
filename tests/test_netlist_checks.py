# ---------------------------------------------------------------------------
# test_netlist_checks.py  Netlist scan and reset checks on broken copies
# ---------------------------------------------------------------------------
"""The scan shift and reset checks must pass an intact netlist and fail a
copy with one chain broken or one reset cut.

A small tile netlist written here from kit cells runs in every test run.
The layout's own netlists run only with NETSIM_NETLISTS=1 (make
netsim-negative), because they exist only after the layout has been run;
then a missing netlist fails the test. The sweep over every reset of the
top also needs NETSIM_SWEEP=1 (make netsim-reset-sweep).
"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

LAYOUT_RUNS = os.environ.get("NETSIM_NETLISTS") == "1"
TILE_NETLIST = ROOT / os.environ.get("TILE_NETLIST", "build/tile/final/rast_tile.v")
TOP_NETLIST = ROOT / os.environ.get("TOP_NETLIST", "build/top/final/rast_top.v")
NEGATIVE = ROOT / os.environ.get("NETSIM_NEGATIVE", "build/netsim/negative")
SWEEP_RUNS = os.environ.get("NETSIM_SWEEP") == "1"

layout_only = pytest.mark.skipif(not LAYOUT_RUNS, reason="layout netlists run with NETSIM_NETLISTS=1")
sweep_only = pytest.mark.skipif(not (LAYOUT_RUNS and SWEEP_RUNS),
                                reason="the reset sweep runs with NETSIM_NETLISTS=1 NETSIM_SWEEP=1")

# Cut resets that no four-state run can show, each with the reason
UNSEEN_CUTS = {
    ("u_cdc.tri_event_q", "\\u_cdc.core_rst_n_q$_DFF_P_"):
        "loads tri_valid & tri_ready, and tri_ready is cleared by the early reset one edge before",
}


def run_check(target, folder, **variables):
    command = ["make", "--no-print-directory", "-f", "tb/netlist/netlist.mk", target, f"NETSIM={folder}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def trace(netlist, output, block=None):
    arguments = ["trace", "--netlist", str(netlist), "--output", str(output)]
    if block is not None:
        arguments += ["--block", str(block)]
    return script("scan_shift.py", arguments)


def script(name, arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / name)] + arguments,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return result.stdout


# ===========================================================================
# Small tile netlist
# ===========================================================================

def small_tile():
    """A rast_tile with the real ports: two valid flops with a synchronous
    reset, eight gated data flops, eight reset coverage flops, and sixteen
    chains of two to five flops through buffers and inverters."""
    cells = []
    wires = []

    def cell(kind, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        cells.append(f" {kind}_ASAP7_75t_L {name} ({connections});")

    def wire(name):
        wires.append(f" wire {name};")
        return name

    def flop(name, data, clock, scan_in):
        output = wire(f"{name}_qn")
        cell("SDFHx1", name, CLK=clock, D=data, SE="scan_enable", SI=scan_in, QN=output)
        return output

    wire("scan_enable")
    wire("reset_n")
    wire("gated_clk")
    cell("BUFx2", "scan_enable_buffer", A="scan_en", Y="scan_enable")
    cell("BUFx2", "reset_buffer", A="rst_n", Y="reset_n")

    names = ["valid_1", "valid_2"] + [f"data_{i}" for i in range(8)] + [f"cover_{i}" for i in range(8)]
    names += [f"spare_{i}" for i in range(16 * 2 + 24 - len(names))]
    lengths = [2 + chain % 4 for chain in range(16)]
    assert sum(lengths) == len(names)
    scan_nets = {}
    position = 0
    for chain, length in enumerate(lengths):
        net = f"scan_in[{chain}]"
        for step, name in enumerate(names[position:position + length]):
            if step % 3 == 1:
                net_out = wire(f"{name}_si")
                cell("INVx1" if step % 2 else "BUFx2", f"{name}_si_cell", A=net, Y=net_out)
                net = net_out
            scan_nets[name] = net
            net = f"{name}_qn"
        scan_nets[f"out_{chain}"] = net
        position += length

    for name in names:
        wire(f"{name}_q")
        wire(f"{name}_d")
        cell("INVx1", f"{name}_q_cell", A=f"{name}_qn", Y=f"{name}_q")
    cell("AND2x2", "valid_1_reset", A="bc_valid", B="reset_n", Y="valid_1_d")
    cell("AND2x2", "valid_2_reset", A="valid_1_q", B="reset_n", Y="valid_2_d")
    cell("ICGx1", "data_gate", CLK="clk", ENA="valid_1_q", SE="scan_enable", GCLK="gated_clk")
    for i in range(8):
        cell("BUFx2", f"data_{i}_input", A=f"bc_data[{i}]", Y=f"data_{i}_d")
        cell("AND3x1", f"cover_{i}_reset", A="valid_2_q", B=f"data_{i}_q", C="reset_n", Y=f"cover_{i}_d")
        cell("BUFx2", f"px_cov_{i}", A=f"cover_{i}_q", Y=f"px_cov[{i}]")
    for i, name in enumerate(name for name in names if name.startswith("spare")):
        cell("BUFx2", f"{name}_input", A=f"bc_data[{8 + i}]", Y=f"{name}_d")

    for name in names:
        clock = "gated_clk" if name.startswith("data") else "clk"
        flop(name, f"{name}_d", clock, scan_nets[name])
    for chain in range(16):
        cell("BUFx2", f"scan_out_{chain}", A=scan_nets[f"out_{chain}"], Y=f"scan_out[{chain}]")

    header = ["module rast_tile (bc_valid, clk, rst_n, scan_en, bc_data, lane_id, px_cov, scan_in, scan_out);",
              " input bc_valid;", " input clk;", " input rst_n;", " input scan_en;", " input [504:0] bc_data;",
              " input [3:0] lane_id;", " output [7:0] px_cov;", " input [15:0] scan_in;", " output [15:0] scan_out;"]
    return "\n".join(header + sorted(set(wires)) + cells + ["endmodule"]) + "\n"


@pytest.fixture(scope="module")
def small(tmp_path_factory):
    folder = tmp_path_factory.mktemp("netsim")
    netlist = folder / "rast_tile.v"
    netlist.write_text(small_tile())
    return folder, netlist


def test_small_tile_trace(small):
    folder, netlist = small
    output = trace(netlist, folder / "chains.json")
    assert "16 chains, 56 own scan flops" in output
    assert "lengths 2 to 5" in output


def test_small_tile_scan_shift(small):
    folder, netlist = small
    status, log = run_check("scan-shift-tile", folder / "good", TILE_NETLIST=netlist)
    assert status == 0, log
    assert "check: 16 chains shifted" in log

    trace(netlist, folder / "chains.json")
    for mode, chain in (("shorten", 3), ("cut", 7)):
        broken = folder / f"rast_tile_{mode}.v"
        script("scan_shift.py", ["break", "--netlist", str(netlist), "--chains", str(folder / "chains.json"),
                                 "--chain", str(chain), "--mode", mode, "--output", str(broken)])
        status, log = run_check("scan-shift-tile", folder / mode, TILE_NETLIST=broken, TILE_SCAN_REFERENCE=netlist)
        assert status != 0, log
        assert "check: FAIL" in log and f"scan: chain {chain} after" in log


def test_small_tile_reset(small):
    folder, netlist = small
    status, log = run_check("reset-x-tile", folder / "good", TILE_NETLIST=netlist, RESET_TILE_MIN_PROBES=10)
    assert status == 0, log
    assert log.count("every control output known, 10 flops right after every reset edge, PASS") == 2

    broken = folder / "rast_tile_reset.v"
    script("reset_xcheck.py", ["cut", "--netlist", str(netlist), "--flop", "valid_1", "--reset-root", "rst_n",
                               "--deasserted", "1", "--output", str(broken)])
    status, log = run_check("reset-x-tile", folder / "reset", TILE_NETLIST=broken, TILE_RESET_REFERENCE=netlist,
                            RESET_TILE_MIN_PROBES=10)
    assert status != 0, log
    assert "reset: px_cov = x" in log
    assert "valid_1 QN is x after a reset edge" in log


# A coverage flop whose reset is cut loads a valid bit that the same edge
# clears, so the output is known again before the release and only the
# probe after the first reset edge sees it.
def test_small_tile_reset_probe(small):
    folder, netlist = small
    broken = folder / "rast_tile_cover.v"
    script("reset_xcheck.py", ["cut", "--netlist", str(netlist), "--flop", "cover_3", "--reset-root", "rst_n",
                               "--deasserted", "1", "--output", str(broken)])
    status, log = run_check("reset-x-tile", folder / "cover", TILE_NETLIST=broken, TILE_RESET_REFERENCE=netlist,
                            RESET_TILE_MIN_PROBES=10)
    assert status != 0, log
    assert "reset: px_cov = x" not in log
    assert "cover_3 QN is x after a reset edge" in log
    assert "check: 1 flops unknown or wrong after a reset edge" in log


def test_small_tile_reset_too_few(small):
    folder, netlist = small
    status, log = run_check("reset-x-tile", folder / "few", TILE_NETLIST=netlist, RESET_TILE_MIN_PROBES=11)
    assert status != 0, log
    assert "check: 10 flops with reset logic probed, at least 11 expected" in log


# ===========================================================================
# Layout netlists
# ===========================================================================

def layout_netlist(path):
    assert path.is_file(), f"no netlist {path}"
    return path


@layout_only
def test_tile_scan_broken():
    netlist = layout_netlist(TILE_NETLIST)
    folder = NEGATIVE / "scan_tile"
    folder.mkdir(parents=True, exist_ok=True)
    trace(netlist, folder / "chains.json")
    for mode, chain in (("shorten", 5), ("cut", 12)):
        broken = folder / f"rast_tile_{mode}.v"
        script("scan_shift.py", ["break", "--netlist", str(netlist), "--chains", str(folder / "chains.json"),
                                 "--chain", str(chain), "--mode", mode, "--output", str(broken)])
        status, log = run_check("scan-shift-tile", folder / mode, TILE_NETLIST=broken, TILE_SCAN_REFERENCE=netlist)
        assert status != 0, log
        assert "check: FAIL" in log and f"scan: chain {chain} after" in log


@layout_only
def test_top_scan_broken():
    tile = layout_netlist(TILE_NETLIST)
    top = layout_netlist(TOP_NETLIST)
    folder = NEGATIVE / "scan_top"
    folder.mkdir(parents=True, exist_ok=True)

    # A chain of the top's own
    trace(top, folder / "chains.json", block=tile)
    broken = folder / "rast_top_shorten.v"
    script("scan_shift.py", ["break", "--netlist", str(top), "--block", str(tile), "--chains",
                             str(folder / "chains.json"), "--chain", "290", "--output", str(broken)])
    status, log = run_check("scan-shift-top", folder / "top", TOP_NETLIST=broken, TILE_NETLIST=tile,
                            TOP_SCAN_REFERENCE=top, TILE_SCAN_REFERENCE=tile)
    assert status != 0, log
    assert "check: FAIL" in log and "scan: chain 290 after" in log

    # Tile chain 9 seen from the top, in every tile
    trace(tile, folder / "tile_chains.json")
    broken = folder / "rast_tile_shorten.v"
    script("scan_shift.py", ["break", "--netlist", str(tile), "--chains", str(folder / "tile_chains.json"),
                             "--chain", "9", "--output", str(broken)])
    status, log = run_check("scan-shift-top", folder / "tile", TOP_NETLIST=top, TILE_NETLIST=broken,
                            TOP_SCAN_REFERENCE=top, TILE_SCAN_REFERENCE=tile)
    assert status != 0, log
    assert "mismatches on 16 chains" in log


@layout_only
@pytest.mark.parametrize("flop, depth, message", [
    ("valid_s1$_SDFF_PP0_", 3, "reset: px_cov = x"),
    ("\\u_coverage.px_cov[5]$_SDFF_PP0_", 4, "u_coverage.px_cov[5]$_SDFF_PP0_ QN is x after a reset edge"),
])
def test_tile_reset_cut(flop, depth, message):
    netlist = layout_netlist(TILE_NETLIST)
    folder = NEGATIVE / "reset_tile" / group_folder(flop)
    folder.mkdir(parents=True, exist_ok=True)
    broken = folder / "rast_tile_cut.v"
    script("reset_xcheck.py", ["cut", "--netlist", str(netlist), "--flop", flop, "--depth", str(depth),
                               "--reset-root", "rst_n", "--deasserted", "1", "--output", str(broken)])
    status, log = run_check("reset-x-tile", folder, TILE_NETLIST=broken, TILE_RESET_REFERENCE=netlist)
    assert status != 0, log
    assert message in log


@layout_only
def test_top_reset_cut():
    tile = layout_netlist(TILE_NETLIST)
    top = layout_netlist(TOP_NETLIST)
    folder = NEGATIVE / "reset_top"
    folder.mkdir(parents=True, exist_ok=True)
    broken = folder / "rast_top_cut.v"
    script("reset_xcheck.py", ["cut", "--netlist", str(top), "--block", str(tile),
                               "--flop", "\\u_apb_regs.pready_q$_DFFE_PP_",
                               "--reset-root", "\\u_cdc.u_apb_reset.sync_q$_DFF_P_", "--deasserted", "0",
                               "--output", str(broken)])
    status, log = run_check("reset-x-top", folder, TOP_NETLIST=broken, TILE_NETLIST=tile, TOP_RESET_REFERENCE=top)
    assert status != 0, log
    assert "reset: apb_pready = x" in log


# Control flops whose cut reset the output checks alone did not show: a
# handshake end cleared by either reset, a counter, a valid bit of the
# collector's delay line and one copy of the broadcast tile reset.
@layout_only
@pytest.mark.parametrize("flop, root, message", [
    ("\\u_cdc.config_ack_q$_DFF_P_", "\\u_cdc.core_rst_n_q$_DFF_P_",
     "flops unknown or wrong after a reset edge"),
    ("\\u_cdc.snapshot_req_q$_DFFE_PP_", "\\u_cdc.apb_rst_n_q$_DFF_P_",
     "flops unknown or wrong after a reset edge"),
    ("\\u_cdc.stamp_count_q[7]$_DFFE_PP_", "\\u_cdc.core_rst_n_q$_DFF_P_",
     "flops unknown or wrong after a reset edge"),
    ("\\u_collector.gen_delay[10].valid_q$_DFF_P_", "\\u_cdc.core_rst_n_q$_DFF_P_",
     "flops unknown or wrong after a reset edge"),
    ("\\u_broadcast.tile_rst_n_q$_DFF_P__clone_B", "\\u_cdc.core_rst_n_q$_DFF_P_",
     "flops with reset logic never saw their reset"),
])
def test_top_reset_cut_control(flop, root, message):
    tile = layout_netlist(TILE_NETLIST)
    top = layout_netlist(TOP_NETLIST)
    folder = NEGATIVE / "reset_top_control" / group_folder(flop)
    folder.mkdir(parents=True, exist_ok=True)
    broken = folder / "rast_top_cut.v"
    script("reset_xcheck.py", ["cut", "--netlist", str(top), "--block", str(tile), "--flop", flop,
                               "--reset-root", root, "--deasserted", "0", "--output", str(broken)])
    status, log = run_check("reset-x-top", folder, TOP_NETLIST=broken, TILE_NETLIST=tile, TOP_RESET_REFERENCE=top)
    assert status != 0, log
    assert message in log


# Every register with reset logic, with each reset that clears it cut in
# turn. The intact netlist must pass first, and a copy counts as found only
# where a probe or an output check saw the cut. All but UNSEEN_CUTS must be
# found.
FINDINGS = ("flops unknown or wrong after a reset edge", "never saw their reset",
            "samples with an unknown control output", "the testbench did not end with BENCH PASS")


@sweep_only
def test_top_reset_sweep():
    tile = layout_netlist(TILE_NETLIST)
    top = layout_netlist(TOP_NETLIST)
    folder = NEGATIVE / "reset_sweep"
    status, log = run_check("reset-x-top", folder / "lane", TOP_NETLIST=top, TILE_NETLIST=tile,
                            TOP_RESET_REFERENCE=top)
    assert status == 0, log

    script("reset_xcheck.py", ["sweep", "--netlist", str(top), "--block", str(tile), "--reset-port", "rst_n",
                               "--reset-port", "presetn", "--output", str(folder / "copies")])
    unseen = {}
    report = []
    for line in (folder / "copies" / "manifest.tsv").read_text().splitlines():
        group, flop, root, copy, note = line.split("\t")
        assert copy != "-", line
        status, log = run_check("reset-x-top", folder / "lane", TOP_NETLIST=copy, TILE_NETLIST=tile,
                                TOP_RESET_REFERENCE=top)
        found = [finding for finding in FINDINGS if finding in log]
        assert status == 0 or found, log
        report.append(f"{group}\t{root}\t{'found: ' + found[0] if status else 'unseen'}")
        if status == 0:
            unseen[(group, root)] = log
        Path(copy).unlink()
    (folder / "report.tsv").write_text("\n".join(report) + "\n")
    assert set(unseen) == set(UNSEEN_CUTS), sorted(set(unseen) ^ set(UNSEEN_CUTS))


def group_folder(flop):
    return "".join(c if c.isalnum() else "_" for c in flop.strip("\\"))
