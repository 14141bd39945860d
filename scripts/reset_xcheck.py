#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_xcheck.py  Verdict of the reset runs and reset-cut netlist copies
# ---------------------------------------------------------------------------
"""Reads the log of a netlist reset run, which starts every flop unknown,
and makes a copy of a netlist in which one flop no longer sees its reset,
for the negative tests."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph  # noqa: E402
import scan_shift  # noqa: E402

TREE_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")


# ===========================================================================
# Verdict
# ===========================================================================

def command_check(args):
    lines = Path(args.log).read_text().splitlines()
    summary = [re.search(r"reset: (\d+) samples after release, (\d+) unknown", line) for line in lines]
    summary = [match for match in summary if match]
    problems = []
    if not lines or lines[-1].strip() != "BENCH PASS":
        problems.append("the testbench did not end with BENCH PASS")
    if len(summary) != 1:
        problems.append("the testbench printed no reset summary")
    else:
        samples, unknown = map(int, summary[0].groups())
        if samples < args.min_samples:
            problems.append(f"{samples} samples, at least {args.min_samples} expected")
        if unknown:
            problems.append(f"{unknown} samples with an unknown control output")
    for line in lines:
        if line.startswith("reset:") and "samples after release" not in line:
            print(line)
    if problems:
        for problem in problems:
            print(f"check: {problem}")
        print("check: FAIL")
        return 1
    print(f"check: {summary[0].group(1)} samples after release, every control output known, PASS")
    return 0


# ===========================================================================
# Reset cut
# ===========================================================================

def reset_tree(graph, root, deasserted):
    """Every net fed from the reset root through buffers and inverters, with
    its value while the reset is deasserted."""
    values = {root: deasserted}
    pending = [root]
    while pending:
        net = pending.pop()
        for name, pin in graph.loads.get(net, []):
            if name == "assign":
                output, step = pin, 0
            elif TREE_CELL.match(graph.cell(name)):
                output, step = graph.pins[name]["Y"], int(graph.cell(name).startswith("INV"))
            else:
                continue
            if output not in values:
                values[output] = values[net] ^ step
                pending.append(output)
    return values


def command_cut(args):
    graph = scan_shift.load_graph(args.netlist, args.block, args.platform)
    directions = netlist_graph.kit_directions(args.platform)

    if args.flop not in graph.pins:
        raise scan_shift.ChainError(f"no flop {args.flop}")
    if args.reset_root in graph.pins:
        root = graph.pins[args.reset_root]["QN"]
    else:
        root = args.reset_root
    tree = reset_tree(graph, root, args.deasserted)
    if len(tree) == 1 and root not in graph.loads:
        raise scan_shift.ChainError(f"reset root {args.reset_root} drives nothing")

    # Gates of the flop's input cone, a few levels deep, whose inputs lie on
    # the reset tree. Those pins are tied to their deasserted value.
    cuts = []
    level = [graph.pins[args.flop]["D"]]
    seen = set(level)
    for _ in range(args.depth):
        following = []
        for net in level:
            driver = graph.driver.get(net)
            if driver is None or driver[0] == "assign":
                continue
            name = driver[0]
            if FLOP.match(graph.cell(name)) or graph.cell(name) not in directions:
                continue
            for pin, source in graph.pins[name].items():
                if directions[graph.cell(name)].get(pin) != "input":
                    continue
                if source in tree and source != net:
                    cuts.append((name, pin, tree[source]))
                elif source not in seen and source not in tree:
                    seen.add(source)
                    following.append(source)
        level = following
    if not cuts:
        raise scan_shift.ChainError(f"no reset input within {args.depth} levels of {args.flop}")

    text = Path(args.netlist).read_text()
    for name, pin, value in cuts:
        text = scan_shift.reconnect(text, name, pin, f"1'b{value}")
        print(f"cut: {name}.{pin} tied to {value}")
    Path(args.output).write_text(text)
    print(f"cut: reset of {args.flop} cut at {len(cuts)} pins")


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=scan_shift.PLATFORM)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check", help="verdict from the testbench's log")
    command.add_argument("--log", required=True)
    command.add_argument("--min-samples", type=int, default=1)

    command = commands.add_parser("cut", help="copy of a netlist with one flop's reset cut")
    command.add_argument("--netlist", required=True)
    command.add_argument("--block", help="netlist of a block instantiated in it")
    command.add_argument("--flop", required=True, help="instance name, with its backslash if escaped")
    command.add_argument("--reset-root", required=True, help="reset port, or the flop whose QN is the reset")
    command.add_argument("--deasserted", type=int, choices=(0, 1), required=True,
                         help="value of the root net while the reset is deasserted")
    command.add_argument("--depth", type=int, default=3)
    command.add_argument("--output", required=True)

    args = parser.parse_args()
    try:
        return {"check": command_check, "cut": command_cut}[args.command](args) or 0
    except (scan_shift.ChainError, ValueError) as error:
        print(f"{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
