#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py  Scan chain trace, shift vectors and their verdict
# ---------------------------------------------------------------------------
"""Traces every scan chain of a gate netlist from its scan_in port to its
scan_out port, writes the shift vectors that the netlist testbench replays,
reads the testbench's log, and makes broken copies for the negative tests."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_STATE = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_")
REPEATER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
PLATFORM = "/opt/orfs/flow/platforms/asap7"


class ChainError(Exception):
    pass


# ===========================================================================
# Trace
# ===========================================================================

def next_elements(graph, net, chains_of):
    """Scan elements reached from a net through repeaters and inverters,
    each with the inversion picked up on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversion = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current) and graph.module.direction.get("scan_out") == "output":
            found.append(("port", int(current[9:-1]), inversion))
        for name, pin in graph.loads.get(current, []):
            if name == "assign":
                pending.append((pin, inversion))
                continue
            cell = graph.cell(name)
            if SCAN_FLOP.match(cell):
                if pin == "SI":
                    found.append(("flop", name, inversion))
            elif REPEATER.match(cell):
                pending.append((graph.pins[name]["Y"], inversion))
            elif INVERTER.match(cell):
                pending.append((graph.pins[name]["Y"], inversion ^ 1))
            elif cell in chains_of:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("block", (name, int(match.group(1))), inversion))
    return found


def trace(graph, chains_of=None, block_index=None):
    """Every chain of the module, in port order. chains_of gives the traced
    chains of each block cell. block_index maps a chain to the block
    instance and block chain that it must pass through."""
    chains_of = chains_of or {}
    chains = []
    owner = {}
    faults = []
    for start in reversed(graph.module.bits("scan_in")):
        chain = int(start[8:-1])
        net = start
        flops = 0
        length = 0
        inversion = 0
        blocks = []
        end = None
        while True:
            found = next_elements(graph, net, chains_of)
            if len(found) != 1:
                faults.append(f"chain {chain} splits or stops after {length} flops at {net}: "
                              + ", ".join(str(item[1]) for item in found))
                break
            kind, element, step = found[0]
            inversion ^= step
            if kind == "port":
                end = element
                break
            if kind == "flop":
                if element in owner:
                    faults.append(f"chain {chain} meets {element} of chain {owner[element]}")
                    break
                owner[element] = chain
                flops += 1
                length += 1
                inversion ^= 1
                net = graph.pins[element]["QN"]
                continue
            instance, sub_chain = element
            cell = graph.cell(instance)
            inner = chains_of[cell][sub_chain]
            length += inner["length"]
            inversion ^= inner["inversion"]
            blocks.append(f"{instance}:{sub_chain}")
            if (instance, sub_chain) in owner:
                faults.append(f"chain {chain} meets {instance} chain {sub_chain} twice")
                break
            owner[(instance, sub_chain)] = chain
            net = graph.pins[instance][f"scan_out[{sub_chain}]"]
        if end is None:
            continue
        if end != chain:
            faults.append(f"chain {chain} ends at scan_out[{end}]")
        if block_index is not None:
            wanted = block_index(chain)
            wanted = [] if wanted is None else [f"{wanted[0]}:{wanted[1]}"]
            if blocks != wanted:
                faults.append(f"chain {chain} passes {blocks or 'no block'}, "
                              f"expected {wanted or 'no block'}")
        chains.append({"chain": chain, "length": length, "inversion": inversion,
                       "flops": flops, "blocks": blocks})

    scan_flops = [name for name, cell in graph.module.cell.items() if SCAN_FLOP.match(cell)]
    unowned = [name for name in scan_flops if name not in owner]
    for name in unowned[:10]:
        faults.append(f"{name} lies on no chain")
    if len(unowned) > 10:
        faults.append(f"{len(unowned) - 10} more scan flops lie on no chain")
    plain = [name for name, cell in graph.module.cell.items() if PLAIN_STATE.match(cell)]
    for name in plain[:10]:
        faults.append(f"{name} ({graph.cell(name)}) is no scan flop")
    for name, cell in graph.module.cell.items():
        if cell in chains_of:
            for sub_chain in range(len(chains_of[cell])):
                if (name, sub_chain) not in owner:
                    faults.append(f"{name} chain {sub_chain} lies on no chain")
    return chains, len(scan_flops), faults


def tile_of(chains_per_block, blocks):
    """Chain k of the level lies in instance u_tile_(k / n), chain k mod n."""
    def index(chain):
        tile = chain // chains_per_block
        if tile >= blocks:
            return None
        return f"u_tile_{tile}", chain % chains_per_block
    return index


def scan_report(path):
    text = Path(path).read_text()
    match = re.search(r"check: (\d+) chains, (\d+) of (\d+) scan flops, longest chain (\d+)", text)
    if match is None or "check: PASS" not in text:
        raise ChainError(f"{path} holds no passing scan check")
    return dict(zip(("chains", "stitched", "flops", "longest"), map(int, match.groups())))


def command_trace(args):
    directions = netlist_graph.kit_directions(args.platform)
    ranges = {}
    chains_of = {}
    flattened = 0
    if args.block:
        block = only_module(args.block)
        block_graph = netlist_graph.Graph(block, directions)
        block_chains, block_flops, faults = trace(block_graph)
        if faults:
            report_faults(f"block {block.name}", faults)
        directions[block.name], ranges[block.name] = netlist_graph.block_view(block)
        chains_of[block.name] = block_chains
        flattened = block_flops

    module = only_module(args.netlist)
    graph = netlist_graph.Graph(module, directions, ranges)
    block_index = None
    if chains_of:
        instances = sum(1 for cell in module.cell.values() if cell in chains_of)
        block_index = tile_of(len(next(iter(chains_of.values()))), instances)
    chains, own_flops, faults = trace(graph, chains_of, block_index)
    if faults:
        report_faults(module.name, faults)

    own = [chain for chain in chains if not chain["blocks"]]
    through = [chain for chain in chains if chain["blocks"]]
    longest_own = max((chain["length"] for chain in own), default=0)
    if args.scan_report:
        report = scan_report(args.scan_report)
        traced = (len(own), sum(chain["flops"] for chain in own), own_flops, longest_own)
        stated = (report["chains"], report["stitched"], report["flops"], report["longest"])
        if traced != stated:
            report_faults(module.name, [f"trace gives chains, stitched, flops, longest {traced}, "
                                        f"the layout's scan check {stated}"])

    blocks_total = sum(1 for cell in module.cell.values() if cell in chains_of) * flattened
    result = {"netlist": str(args.netlist), "module": module.name, "block": str(args.block or ""),
              "chains": chains, "scan_flops": own_flops + blocks_total}
    Path(args.output).write_text(json.dumps(result, indent=1) + "\n")
    lengths = [chain["length"] for chain in chains]
    print(f"trace: {module.name}, {len(chains)} chains, {own_flops} own scan flops in {len(own)} chains "
          f"(longest {longest_own}), {len(through)} chains through blocks"
          + (f", {blocks_total} block flops" if args.block else "")
          + (f", lengths {min(lengths)} to {max(lengths)}" if lengths else "")
          + f", {sum(chain['inversion'] for chain in chains)} inverting")


def load_graph(netlist, block, platform):
    """Graph of a netlist, with the ports of the block it instantiates."""
    directions = netlist_graph.kit_directions(platform)
    ranges = {}
    if block:
        module = only_module(block)
        directions[module.name], ranges[module.name] = netlist_graph.block_view(module)
    return netlist_graph.Graph(only_module(netlist), directions, ranges)


def only_module(path):
    modules = netlist_graph.read_netlist(path)
    if len(modules) != 1:
        raise ChainError(f"{path} holds {len(modules)} modules, one expected")
    return next(iter(modules.values()))


def report_faults(where, faults):
    for fault in faults[:20]:
        print(f"trace: {where}: {fault}")
    raise ChainError(f"{where}: {len(faults)} scan faults")


# ===========================================================================
# Vectors
# ===========================================================================

def command_vectors(args):
    chains = json.loads(Path(args.chains).read_text())["chains"]
    width = len(chains)
    longest = max(chain["length"] for chain in chains)
    pattern = longest + args.margin
    cycles = longest + pattern
    if cycles > args.max_cycles:
        raise ChainError(f"{cycles} shift cycles exceed the testbench's {args.max_cycles}")

    draw = random.Random(args.seed)
    stimulus = [[draw.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    expect = [[0] * width for _ in range(cycles)]
    care = [[0] * width for _ in range(cycles)]
    for chain in chains:
        bit, length, inversion = chain["chain"], chain["length"], chain["inversion"]
        for cycle in range(length, length + pattern):
            expect[cycle][bit] = stimulus[cycle - length][bit] ^ inversion
            care[cycle][bit] = 1

    folder = Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    digits = (width + 3) // 4
    for name, rows in (("stimulus", stimulus), ("expected", expect), ("care", care)):
        lines = [format(sum(value << i for i, value in enumerate(row)), f"0{digits}x") for row in rows]
        (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")
    compared = sum(map(sum, care))
    (folder / "plusargs").write_text(f"+cycles={cycles} +vectors={folder}\n")
    (folder / "summary.json").write_text(json.dumps({"chains": width, "cycles": cycles, "pattern": pattern,
                                                     "compared": compared, "seed": args.seed}) + "\n")
    print(f"vectors: {width} chains, longest {longest}, pattern {pattern} bits, {cycles} cycles, "
          f"{compared} compared bits")


# ===========================================================================
# Verdict
# ===========================================================================

def command_check(args):
    summary = json.loads((Path(args.vectors) / "summary.json").read_text())
    lines = Path(args.log).read_text().splitlines()
    result = re.compile(r"scan: (\d+) chains, (\d+) compared bits, (\d+) mismatches, (\d+) failing chains")
    figures = [result.search(line) for line in lines]
    figures = [match for match in figures if match]
    problems = []
    if not lines or lines[-1].strip() != "BENCH PASS":
        problems.append("the testbench did not end with BENCH PASS")
    if len(figures) != 1:
        problems.append("the testbench printed no scan summary")
    else:
        chains, compared, mismatches, failing = map(int, figures[0].groups())
        if (chains, compared) != (summary["chains"], summary["compared"]):
            problems.append(f"testbench compared {chains} chains and {compared} bits, "
                            f"vectors hold {summary['chains']} and {summary['compared']}")
        if mismatches or failing:
            problems.append(f"{mismatches} mismatches on {failing} chains")
    for line in lines:
        if line.startswith("scan: chain"):
            print(line)
    if problems:
        for problem in problems:
            print(f"check: {problem}")
        print("check: FAIL")
        return 1
    print(f"check: {summary['chains']} chains shifted {summary['cycles']} cycles, "
          f"{summary['compared']} bits compared, PASS")
    return 0


# ===========================================================================
# Broken copies
# ===========================================================================

def command_break(args):
    """Copy of a netlist with one flop of a chain bypassed, or a chain cut
    at one flop's scan input."""
    traced = json.loads(Path(args.chains).read_text())
    graph = load_graph(args.netlist, args.block, args.platform)
    chain = next(item for item in traced["chains"] if item["chain"] == args.chain)
    if chain["blocks"] or chain["flops"] < 3:
        raise ChainError(f"chain {args.chain} has no flops of its own to break")

    flops = chain_flops(graph, args.chain)
    victim = flops[len(flops) // 2]
    follower = flops[len(flops) // 2 + 1]
    text = Path(args.netlist).read_text()
    if args.mode == "shorten":
        text = reconnect(text, follower, "SI", graph.pins[victim]["SI"])
    else:
        text = reconnect(text, victim, "SI", "1'b0")
    Path(args.output).write_text(text)
    print(f"break: {args.mode} chain {args.chain} at {victim}")


def chain_flops(graph, chain):
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = [item for item in next_elements(graph, net, {}) if item[0] == "flop"]
        if len(found) != 1:
            return flops
        flops.append(found[0][1])
        net = graph.pins[found[0][1]]["QN"]


def reconnect(text, instance, pin, net):
    name = re.escape(instance) + (r" " if instance.startswith("\\") else r"\b")
    statement = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
    if statement is None:
        raise ChainError(f"no instance {instance}")
    body = statement.group(1)
    new_body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({verilog_name(net)})", body)
    if count != 1:
        raise ChainError(f"{instance} has no pin {pin}")
    return text[:statement.start(1)] + new_body + text[statement.end(1):]


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


# ===========================================================================
# Command line
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=PLATFORM)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace every chain into a JSON file")
    command.add_argument("--netlist", required=True)
    command.add_argument("--block", help="netlist of the block whose instances the chains pass through")
    command.add_argument("--scan-report", help="log of the layout's scan check, compared with the trace")
    command.add_argument("--output", required=True)

    command = commands.add_parser("vectors", help="shift vectors for the testbench")
    command.add_argument("--chains", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    command.add_argument("--max-cycles", type=int, default=1024)

    command = commands.add_parser("check", help="verdict from the testbench's log")
    command.add_argument("--vectors", required=True)
    command.add_argument("--log", required=True)

    command = commands.add_parser("break", help="copy of a netlist with one chain broken")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chains", required=True)
    command.add_argument("--block", help="netlist of a block instantiated in it")
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--mode", choices=("shorten", "cut"), default="shorten")
    command.add_argument("--output", required=True)

    args = parser.parse_args()
    try:
        status = {"trace": command_trace, "vectors": command_vectors, "check": command_check,
                  "break": command_break}[args.command](args)
    except (ChainError, ValueError) as error:
        print(f"{args.command}: {error}")
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
