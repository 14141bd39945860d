#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_xcheck.py  Reset probes, run verdicts and reset-cut netlist copies
# ---------------------------------------------------------------------------
"""Finds the flops of a gate netlist that have reset logic and writes the
probes that check them in the four-state reset runs, reads the verdict of
those runs, and makes copies of a netlist with one reset cut."""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_graph  # noqa: E402
import scan_shift  # noqa: E402

TREE_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
PRIMITIVE = re.compile(r"^\s*(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^;]*)\);", re.M)


# ===========================================================================
# Verdict
# ===========================================================================

PROBE_SUMMARY = re.compile(r"reset: (\d+) flops with reset logic, (\d+) checked at a reset edge, "
                           r"(\d+) checks, (\d+) wrong")


def command_check(args):
    lines = Path(args.log).read_text().splitlines()
    summary = [re.search(r"reset: (\d+) samples after release, (\d+) unknown", line) for line in lines]
    summary = [match for match in summary if match]
    probes = [match for match in map(PROBE_SUMMARY.search, lines) if match]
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
    if len(probes) != 1:
        problems.append("the testbench printed no probe summary")
    else:
        flops, checked, checks, wrong = map(int, probes[0].groups())
        if flops < args.min_probes:
            problems.append(f"{flops} flops with reset logic probed, at least {args.min_probes} expected")
        if checked != flops:
            problems.append(f"{flops - checked} flops with reset logic never saw their reset")
        if wrong:
            problems.append(f"{wrong} flops unknown or wrong after a reset edge")
    for line in lines:
        if line.startswith("reset:") and "samples after release" not in line:
            print(line)
    if problems:
        for problem in problems:
            print(f"check: {problem}")
        print("check: FAIL")
        return 1
    print(f"check: {summary[0].group(1)} samples after release, every control output known, "
          f"{probes[0].group(1)} flops right after every reset edge, PASS")
    return 0


# ===========================================================================
# Reset trees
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


def reset_stages(graph, ports):
    """Trees of the reset ports and of every flop that passes a reset on
    (synchronizers, the registered copies and the other domain's view).
    Returns a map of net to its root and deasserted value, the port or
    stage flop behind each root, and the names of those flops."""
    trees = {}
    sources = {}
    stages = []
    pending = [(port, 1, ("port", port)) for port in ports]
    while pending:
        root, deasserted, source = pending.pop()
        sources[root] = source
        for net, value in reset_tree(graph, root, deasserted).items():
            trees[net] = (root, value)
            for name, pin in graph.loads.get(net, []):
                if name != "assign" and pin == "D" and FLOP.match(graph.cell(name)) and name not in stages:
                    stages.append(name)
                    pending.append((graph.pins[name]["QN"], value ^ 1, ("flop", name)))
    return trees, sources, stages


# ===========================================================================
# Flops with reset logic
# ===========================================================================

def kit_functions(platform):
    """Primitive netlist of every combinational kit cell, in each flavour."""
    functions = {}
    for path in netlist_graph.kit_model_files(platform):
        for body in re.split(r"^module\s+", path.read_text(), flags=re.M)[1:]:
            name = re.match(r"(\w+)", body).group(1)
            body = body.split("endmodule")[0]
            if "altos_" in body or "// Function" not in body:
                continue
            body = body.split("// Function")[1].split("// Timing")[0]
            gates = []
            for kind, terminals in PRIMITIVE.findall(body):
                nets = [net.strip() for net in terminals.split(",")]
                gates.append((kind, nets[0], nets[1:]))
            for flavour in netlist_graph.VT_FLAVOURS:
                functions[re.sub(r"_R$", f"_{flavour}", name)] = gates
    return functions


def gate_value(kind, values):
    if kind in ("buf", "not"):
        value = values[0]
    elif kind in ("and", "nand"):
        value = "0" if "0" in values else ("1" if all(v == "1" for v in values) else "x")
    elif kind in ("or", "nor"):
        value = "1" if "1" in values else ("0" if all(v == "0" for v in values) else "x")
    else:
        value = "x" if "x" in values else str(values.count("1") % 2)
    if kind in ("not", "nand", "nor", "xnor") and value != "x":
        value = "1" if value == "0" else "0"
    return value


def cell_output(gates, inputs, output):
    """Four-state value of one output of a cell, as the kit's primitives
    give it, with z taken as x."""
    values = dict(inputs)
    for _ in range(len(gates) + 1):
        changed = False
        for kind, target, sources in gates:
            value = gate_value(kind, [values.get(source, "x") for source in sources])
            if values.get(target) != value:
                values[target] = value
                changed = True
        if not changed:
            break
    return values.get(output, "x")


class Cone:
    """Values of a flop's input cone with some nets forced and every other
    leaf unknown, as far as depth levels of logic."""

    def __init__(self, graph, functions, depth):
        self.graph = graph
        self.functions = functions
        self.depth = depth
        self.alias = {left: right for left, right in graph.module.aliases}

    def value(self, net, forced, level=0, memo=None):
        """Buffers and inverters count no level. A net's value is kept with
        the level it was reached at, and worked out again when it is
        reached nearer the flop."""
        memo = {} if memo is None else memo
        if net in forced:
            return forced[net]
        if net.startswith("'"):
            return net[1] if net[1] in "01" else "x"
        if net in self.alias:
            return self.value(self.alias[net], forced, level, memo)
        if level >= self.depth:
            return "x"
        if net in memo and memo[net][1] <= level:
            return memo[net][0]
        driver = self.graph.driver.get(net)
        if driver is None or self.graph.cell(driver[0]) not in self.functions:
            return "x"
        name, output = driver
        gates = self.functions[self.graph.cell(name)]
        step = 0 if TREE_CELL.match(self.graph.cell(name)) else 1
        memo[net] = ("x", level)
        inputs = {pin: self.value(source, forced, level + step, memo)
                  for pin, source in self.graph.pins[name].items() if pin != output}
        memo[net] = (cell_output(gates, inputs, output), level)
        return memo[net][0]

    def reset_nets(self, net, trees):
        """Nets of the reset trees that feed the cone within depth, found
        nearest first, with buffers and inverters counting no level."""
        found = set()
        pending = deque([(net, 0)])
        best = {net: 0}
        while pending:
            current, level = pending.popleft()
            if level > best.get(current, level):
                continue
            driver = self.graph.driver.get(self.alias.get(current, current))
            if driver is None or self.graph.cell(driver[0]) not in self.functions:
                continue
            step = 0 if TREE_CELL.match(self.graph.cell(driver[0])) else 1
            if level + step > self.depth:
                continue
            for pin, source in self.graph.pins[driver[0]].items():
                if pin == driver[1]:
                    continue
                if source in trees:
                    found.add(source)
                elif level + step < best.get(source, self.depth + 1):
                    best[source] = level + step
                    if step:
                        pending.append((source, level + step))
                    else:
                        pending.appendleft((source, level))
        return found


def clock_root(graph, net):
    """Port behind a flop's clock pin, through buffers and clock gates, and
    whether a gate lies on the way."""
    alias = {left: right for left, right in graph.module.aliases}
    gated = False
    for _ in range(64):
        net = alias.get(net, net)
        if graph.module.direction.get(net) == "input":
            return net, gated
        driver = graph.driver.get(net)
        if driver is None:
            return None, gated
        name = driver[0]
        cell = graph.cell(name)
        if TREE_CELL.match(cell) and not cell.startswith("INV"):
            net = graph.pins[name]["A"]
        elif CLOCK_GATE.match(cell):
            gated = True
            net = graph.pins[name]["CLK"]
        else:
            return None, gated
    return None, gated


def reset_flops(graph, functions, ports, depth):
    """Every flop whose D input is forced to a constant by an asserted reset
    tree, whatever the rest of its cone holds. Each comes with its QN after
    the reset edge, the roots of the trees that reset it, each with its
    asserted value, and its clock."""
    trees, sources, stages = reset_stages(graph, ports)
    cone = Cone(graph, functions, depth)
    found = []
    skipped = []
    for name in sorted(graph.pins):
        if not FLOP.match(graph.cell(name)) or name in stages:
            continue
        data = graph.pins[name]["D"]
        nets = cone.reset_nets(data, trees)
        if not nets:
            continue

        # The nets of one tree switch together, so each tree is asserted
        # as a whole. A tree that alone forces D is a reset of the flop.
        roots = {}
        for net in sorted(nets):
            roots.setdefault(trees[net][0], []).append(net)
        conditions = []
        forced_value = None
        for root, members in roots.items():
            value = cone.value(data, {net: str(trees[net][1] ^ 1) for net in members})
            if value != "x":
                conditions.append((sources[root], str(trees[root][1] ^ 1)))
                forced_value = value
        if not conditions:
            value = cone.value(data, {net: str(trees[net][1] ^ 1) for net in nets})
            if value != "x":
                skipped.append((name, "reset only by several resets together"))
            continue
        clock, gated = clock_root(graph, graph.pins[name]["CLK"])
        if clock is None or gated:
            skipped.append((name, "clock gated" if gated else "clock not traced to a port"))
            continue
        found.append({"flop": name, "qn": 1 - int(forced_value), "clock": clock,
                      "conditions": conditions})
    return found, stages, skipped


# ===========================================================================
# Probe module
# ===========================================================================

def group_name(flop):
    """The register a flop was synthesized from: its instance name without
    bit index, cell suffix or copy suffix."""
    name = re.sub(r"_clone_\w+$", "", flop.lstrip("\\"))
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def reference(path, instance, pin):
    instance = instance + " " if instance.startswith("\\") else instance
    return f"{path}.{instance}.{pin}"


def root_reference(path, source):
    """A reset port, or the output of the stage flop that drives a tree.
    Conditions refer to these rather than to the gates of the cone, which
    a reset-cut copy has tied off."""
    kind, name = source
    return reference(path, name, "QN") if kind == "flop" else f"{path}.{name}"


def write_probes(blocks, bench, output):
    """blocks: (hierarchical path, flops) pairs. The probes sample each
    flop's reset condition on a falling edge of its clock, and 1 ps into
    the run for a reset asserted from the start, and check the flop on the
    next falling edge, after the rising edge between them. The flop's QN
    is compared, since the scan flops have no Q."""
    domains = {}
    for path, flops in blocks:
        for flop in flops:
            domains.setdefault(flop["clock"], []).append((path, flop))
    lines = ["// " + "-" * 75,
             "// reset_x_probes.sv  Flops with reset logic, written by reset_xcheck.py",
             "// " + "-" * 75,
             "",
             "`timescale 1ns / 1ps",
             "",
             "module reset_x_probes;",
             "",
             "  int checks   = 0;",
             "  int wrong    = 0;",
             "  int reported = 0;",
             ""]
    total = 0
    for clock in sorted(domains):
        members = list(reversed(domains[clock]))
        width = len(members)
        total += width
        label = clock.upper()
        values = ",\n    ".join(reference(path, flop["flop"], "QN") for path, flop in members)
        conditions = ",\n    ".join(
            "(" + " || ".join(f"{root_reference(path, source)} === 1'b{asserted}"
                              for source, asserted in flop["conditions"]) + ")"
            for path, flop in members)
        expected = "".join(str(flop["qn"]) for _, flop in members)
        names = ",\n    ".join('"' + (path + "." + flop["flop"]).replace("\\", "\\\\") + '"'
                              for path, flop in reversed(members))
        lines += [f"  // {clock}, {width} flops",
                  "",
                  f"  wire [{width - 1}:0] {clock}_value = {{",
                  f"    {values}}};",
                  "",
                  f"  wire [{width - 1}:0] {clock}_reset = {{",
                  f"    {conditions}}};",
                  "",
                  f"  localparam logic [{width - 1}:0] {label}_EXPECTED = {width}'b{expected};",
                  "",
                  f"  localparam string {label}_NAMES [{width}] = '{{",
                  f"    {names}}};",
                  "",
                  f"  logic [{width - 1}:0] {clock}_armed = '0;",
                  f"  logic [{width - 1}:0] {clock}_seen  = '0;",
                  "",
                  f"  initial #0.001 {clock}_armed = {clock}_reset;",
                  "",
                  f"  always @(negedge {bench}.{clock}) begin",
                  f"    checks = checks + $countones({clock}_armed);",
                  f"    if ((({clock}_value ^ {label}_EXPECTED) & {clock}_armed) !== '0)",
                  f"      for (int i = 0; i < {width}; i++)",
                  f"        if ({clock}_armed[i] && {clock}_value[i] !== {label}_EXPECTED[i]) begin",
                  "          wrong = wrong + 1;",
                  "          reported = reported + 1;",
                  "          if (reported <= 10)",
                  f"            $display(\"reset: %s QN is %b after a reset edge, %b expected, at %0t ps\",",
                  f"                     {label}_NAMES[i], {clock}_value[i], {label}_EXPECTED[i], $time);",
                  "        end",
                  f"    {clock}_seen  = {clock}_seen | {clock}_armed;",
                  f"    {clock}_armed = {clock}_reset;",
                  "  end",
                  ""]
    seen = " + ".join(f"$countones({clock}_seen)" for clock in sorted(domains)) or "0"
    lines += [f"  localparam int FLOPS = {total};",
              "",
              "  function automatic int checked();",
              f"    return {seen};",
              "  endfunction",
              "",
              "endmodule",
              ""]
    Path(output).write_text("\n".join(lines))


def command_probes(args):
    blocks = []
    listing = []
    if args.block:
        block_graph = scan_shift.load_graph(args.block, None, args.platform)
        functions = kit_functions(args.platform)
        flops, stages, skipped = reset_flops(block_graph, functions, ["rst_n"], args.depth)
        graph = scan_shift.load_graph(args.netlist, args.block, args.platform)
        block_name = block_graph.module.name
        instances = sorted(name for name in graph.pins if graph.cell(name) == block_name)
        for instance in instances:
            blocks.append((f"{args.bench}.dut.{scan_shift.verilog_name(instance).strip()}", flops))
        listing.append((block_name, flops, stages, skipped, len(instances)))
    else:
        graph = scan_shift.load_graph(args.netlist, None, args.platform)
        functions = kit_functions(args.platform)
    flops, stages, skipped = reset_flops(graph, functions, args.reset_port, args.depth)
    blocks.insert(0, (f"{args.bench}.dut", flops))
    listing.insert(0, (graph.module.name, flops, stages, skipped, 1))
    if not flops:
        raise scan_shift.ChainError(f"no flop with reset logic in {args.netlist}")
    write_probes(blocks, args.bench, args.output)

    report = []
    for module, found, stages, skipped, copies in listing:
        groups = {}
        for flop in found:
            groups.setdefault(group_name(flop["flop"]), []).append(flop)
        report.append(f"# {module}: {len(found)} flops with reset logic in {len(groups)} registers, "
                      f"{len(stages)} reset stages, {len(skipped)} not probed, {copies} instance(s)")
        for group, members in sorted(groups.items()):
            report.append(f"register {module} {group} {len(members)} {members[0]['clock']} {members[0]['flop']}")
        for stage in stages:
            report.append(f"stage {module} {stage}")
        for flop, reason in skipped:
            report.append(f"skipped {module} {flop} {reason}")
    if args.list:
        Path(args.list).write_text("\n".join(report) + "\n")
    for line in report:
        if line.startswith("#") or line.startswith("skipped"):
            print(f"probes: {line.lstrip('# ')}")
    print(f"probes: {sum(len(found) * copies for _, found, _, _, copies in listing)} flops probed")


# ===========================================================================
# Reset cut
# ===========================================================================

def cut_pins(graph, directions, flop, tree, depth):
    """Gates of the flop's input cone, a few levels deep, whose inputs lie
    on the reset tree, with the deasserted value each pin is tied to."""
    cuts = []
    level = [graph.pins[flop]["D"]]
    seen = set(level)
    for _ in range(depth):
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
    return cuts


def tie_off(text, cuts):
    for name, pin, value in cuts:
        text = scan_shift.reconnect(text, name, pin, f"1'b{value}")
    return text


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

    cuts = cut_pins(graph, directions, args.flop, tree, args.depth)
    if not cuts:
        raise scan_shift.ChainError(f"no reset input within {args.depth} levels of {args.flop}")
    Path(args.output).write_text(tie_off(Path(args.netlist).read_text(), cuts))
    for name, pin, value in cuts:
        print(f"cut: {name}.{pin} tied to {value}")
    print(f"cut: reset of {args.flop} cut at {len(cuts)} pins")


def command_sweep(args):
    """One copy for every register with reset logic and every reset tree
    that clears it, with that reset cut at the register's first flop."""
    graph = scan_shift.load_graph(args.netlist, args.block, args.platform)
    directions = netlist_graph.kit_directions(args.platform)
    flops, _, _ = reset_flops(graph, kit_functions(args.platform), args.reset_port, args.depth)
    text = Path(args.netlist).read_text()
    folder = Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    groups = {}
    for flop in flops:
        groups.setdefault(group_name(flop["flop"]), flop)
    manifest = []
    for index, (group, flop) in enumerate(sorted(groups.items())):
        for (kind, source), asserted in flop["conditions"]:
            root = graph.pins[source]["QN"] if kind == "flop" else source
            deasserted = 1 - int(asserted)
            tree = reset_tree(graph, root, deasserted)
            cuts = []
            for depth in range(args.cut_depth, args.depth + 1):
                cuts = cut_pins(graph, directions, flop["flop"], tree, depth)
                if cuts:
                    break
            if not cuts:
                manifest.append(f"{group}\t{flop['flop']}\t{source}\t-\tno reset pin within reach")
                continue
            copy = folder / f"cut_{index:03d}_{len(manifest):03d}.v"
            copy.write_text(tie_off(text, cuts))
            manifest.append(f"{group}\t{flop['flop']}\t{source}\t{copy}\t{len(cuts)} pins")
    (folder / "manifest.tsv").write_text("\n".join(manifest) + "\n")
    print(f"sweep: {len(groups)} registers, {len(manifest)} cut copies in {folder}")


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
    command.add_argument("--min-probes", type=int, default=1)

    command = commands.add_parser("probes", help="probe module for every flop with reset logic")
    command.add_argument("--netlist", required=True)
    command.add_argument("--block", help="netlist of a block instantiated in it, whose reset port is rst_n")
    command.add_argument("--reset-port", action="append", required=True, help="active-low reset port")
    command.add_argument("--bench", required=True, help="name of the testbench module")
    command.add_argument("--depth", type=int, default=12)
    command.add_argument("--output", required=True)
    command.add_argument("--list", help="text file of the registers found")

    command = commands.add_parser("sweep", help="copies with the reset of each register cut in turn")
    command.add_argument("--netlist", required=True)
    command.add_argument("--block", help="netlist of a block instantiated in it")
    command.add_argument("--reset-port", action="append", required=True, help="active-low reset port")
    command.add_argument("--depth", type=int, default=12)
    command.add_argument("--cut-depth", type=int, default=3)
    command.add_argument("--output", required=True, help="folder for the copies and manifest.tsv")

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
        handler = {"check": command_check, "probes": command_probes, "sweep": command_sweep,
                   "cut": command_cut}[args.command]
        return handler(args) or 0
    except (scan_shift.ChainError, ValueError) as error:
        print(f"{args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
