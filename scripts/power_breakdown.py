#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py  Sign-off power by unit, cell class and gate
# ---------------------------------------------------------------------------
"""Power of one level's sign-off run by unit, cell class and clock gate,
and the bench's lane pixels by where their coverage is decided"""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT))
import netlist_graph  # noqa: E402
from model import rast_model as model  # noqa: E402

PLATFORM = "/opt/orfs/flow/platforms/asap7"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")
SUM_TOLERANCE = 1e-3

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL|FILL)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB|CKBUF|CKINV)")
DELAY_CELL = re.compile(r"^(HB|DLY)")
DATA_REPEATER = re.compile(r"^(BUF|INV)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload)")
HOLD_NAME = re.compile(r"^hold\d+$")
BALANCE_NAME = re.compile(r"(_eco\d+_\d+|_clock_eco\d+|_clock_delay\d*)$")
COPY_NAME = re.compile(r"_clone_[A-Z]+(_inv)?$")
CLOCK_PINS = {"CLK", "clk"}
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

class BreakdownError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ===========================================================================
# Sign-off outputs
# ===========================================================================

def need(path):
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"{path}: no such file")
    return path


def read_report(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise BreakdownError(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(folder):
    """(instance, cell, internal, switching, leakage, total) in mW"""
    path = need(folder / "power" / "instances.tsv")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [float(fields[position]) * 1e3 for position in index[2:]]
            except ValueError:
                raise BreakdownError(f"{path} line {number}: cannot read {line.strip()!r}")
            rows.append((fields[index[0]], fields[index[1]], *values))
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_activity(folder):
    """{pin: (transitions per second, fraction of time high)}"""
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    applying = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if applying or not line.strip():
            continue
        if line.startswith("foreach {objects setter}"):
            applying = True
            continue
        match = ACTIVITY_LINE.match(line)
        if match is None:
            raise BreakdownError(f"{path} line {number}: cannot read {line[:80]!r}")
        try:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise BreakdownError(f"{path} line {number}: cannot read {line[:80]!r}")
    if not applying or not activity:
        raise BreakdownError(f"{path}: no activity, or the lines that apply it are missing")
    return activity


def only_module(path):
    try:
        modules = netlist_graph.read_netlist(need(path))
    except ValueError as error:
        raise BreakdownError(f"{path}: {error}")
    if len(modules) != 1:
        raise BreakdownError(f"{path}: {len(modules)} modules, one expected")
    return next(iter(modules.values()))


def read_graph(netlist, macro_netlist, platform):
    """Graph of the level's netlist and the names of its macro cells"""
    directions = netlist_graph.kit_directions(platform)
    if not directions:
        raise BreakdownError(f"{platform}: no cell models")
    ranges = {}
    macros = set()
    if macro_netlist is not None:
        block = only_module(macro_netlist)
        directions[block.name], ranges[block.name] = netlist_graph.block_view(block)
        macros.add(block.name)
    module = only_module(netlist)
    if module.aliases:
        raise BreakdownError(f"{netlist}: {len(module.aliases)} assign statements, which the search does not follow")
    try:
        return netlist_graph.Graph(module, directions, ranges), macros
    except ValueError as error:
        raise BreakdownError(f"{netlist}: {error}")


# ===========================================================================
# Connectivity
# ===========================================================================

class Design:
    """Netlist graph with the instance names that the power table uses"""

    def __init__(self, graph, macros):
        self.graph = graph
        self.cell = {plain(name): cell for name, cell in graph.module.cell.items()}
        self.macros = {name for name, cell in self.cell.items() if cell in macros}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in graph.pins.items():
            for pin, net in pins.items():
                if net.startswith("'"):
                    continue
                if graph.driver.get(net) == (name, pin):
                    self.outputs[plain(name)].append(net)
                    self.driver[net] = plain(name)
                else:
                    self.inputs[plain(name)].append((pin, net))
                    self.loads[net].append(plain(name))

    def clock_nets(self):
        """Nets that reach a clock pin through repeaters, and gated clocks"""
        pending = [net for name, pins in self.inputs.items() for pin, net in pins if pin in CLOCK_PINS]
        nets = set()
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            driver = self.driver.get(net)
            if driver is None or driver in self.macros:
                continue
            cell = self.cell[driver]
            if REPEATER.match(cell) or GATE.match(cell):
                pending.extend(net for pin, net in self.inputs[driver] if pin in ("A", "CLK"))
        return nets

    def gate_behind(self, net):
        """Clock gate that drives a clock net through repeaters, or None"""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver in self.macros:
                return None
            cell = self.cell[driver]
            if GATE.match(cell):
                return driver
            if not REPEATER.match(cell):
                return None
            net = dict(self.inputs[driver]).get("A")
        return None

    def first_reached(self, named, downstream):
        """{instance: named instances that it reaches first}, downstream
        through its loads or upstream through its drivers. The search runs
        breadth first from the named instances and stops at macros."""
        def neighbours(name):
            if downstream:
                for pin, net in self.inputs[name]:
                    driver = self.driver.get(net)
                    if driver is not None:
                        yield driver
            else:
                for net in self.outputs[name]:
                    yield from self.loads[net]

        found = {}
        frontier = defaultdict(set)
        for name in named:
            for other in neighbours(name):
                if other not in named and other not in self.macros:
                    frontier[other].add(name)
        while frontier:
            found.update(frontier)
            following = defaultdict(set)
            for name, reached in frontier.items():
                for other in neighbours(name):
                    if other not in named and other not in self.macros and other not in found:
                        following[other] |= reached
            frontier = following
        return found


# ===========================================================================
# Units and classes
# ===========================================================================

UNREACHED = "(ports and tile pins only)"
UNGATED = "(ungated clock)"


def own_unit(name):
    """Unit of an instance named from the RTL, or None"""
    if "." in name:
        head = name.split(".")[0]
    elif "$_" in name:
        head = name.split("$_")[0]
    else:
        return None
    head = re.sub(r"\[\d+\]$", "", head)
    return f"{head} copies" if COPY_NAME.search(name) else head


def pick(reached, key_of, upstream=None):
    """Key held by most of the reached instances. A tie goes to the key
    found upstream if it is among the tied, otherwise to the first by name."""
    counts = Counter(key_of[name] for name in reached)
    best = max(counts.values())
    tied = sorted((key for key, count in counts.items() if count == best), key=natural)
    return upstream if upstream in tied else tied[0]


def attribute(design, names, key_of):
    """Key of every instance: its own for the instances in key_of, that of
    the named instances its output reaches first for the rest, else that of
    the named instances that drive it first"""
    named = set(key_of)
    ahead = design.first_reached(named, downstream=True)
    behind = design.first_reached(named, downstream=False)
    upstream = {name: pick(reached, key_of) for name, reached in behind.items()}
    result = dict(key_of)
    how = Counter()
    for name in names:
        if name in key_of:
            how["named"] += 1
        elif name in design.macros:
            result[name] = name
            how["macro"] += 1
        elif name in ahead:
            result[name] = pick(ahead[name], key_of, upstream.get(name))
            how["downstream"] += 1
        elif name in upstream:
            result[name] = upstream[name]
            how["upstream"] += 1
        else:
            result[name] = UNREACHED
            how["unreached"] += 1
    return result, how


# The delay cells of copy balance and of the tile clock pins drive clock
# nets, but they are counted with the hold cells, apart from the tree.
def cell_class(name, cell, clock_driven, macros):
    if cell in macros:
        return "tile macros"
    if PHYSICAL.match(cell):
        return "fill and taps"
    if DELAY_CELL.match(cell) or HOLD_NAME.match(name) or BALANCE_NAME.search(name):
        return "hold and delay cells"
    if COPY_NAME.search(name):
        return "broadcast copies"
    if GATE.match(cell):
        return "clock gates"
    if FLOP.match(cell):
        return "flops"
    if CLOCK_NAME.match(name) or clock_driven:
        return "clock tree"
    if DATA_REPEATER.match(cell):
        return "data buffers and inverters"
    return "combinational"


# ===========================================================================
# Clock gates
# ===========================================================================

def gate_activity(design, activity):
    """{gate: (CLK transitions, GCLK transitions, open fraction, ENA duty)}"""
    result = {}
    for name in (name for name, cell in design.cell.items() if GATE.match(cell)):
        try:
            clock, _ = activity[f"{name}.CLK"]
            gated, _ = activity[f"{name}.GCLK"]
            _, enable = activity[f"{name}.ENA"]
        except KeyError as error:
            raise BreakdownError(f"activity: no pin {error} of clock gate {name}")
        if clock <= 0:
            raise BreakdownError(f"activity: the clock of {name} never toggles")
        result[name] = (clock, gated, gated / clock, enable)
    return result


def gate_keys(design):
    """Gate behind the clock pin of every flop and clock gate"""
    keys = {}
    for name, cell in design.cell.items():
        if FLOP.match(cell) or GATE.match(cell):
            clock = dict(design.inputs[name]).get("CLK")
            keys[name] = design.gate_behind(clock) if clock else None
            keys[name] = keys[name] or UNGATED
    return keys


# ===========================================================================
# Lane pixels
# ===========================================================================

DECIDED = (
    ("clipped", 2),
    ("outside a hull edge", 2),
    ("zero gradient", 11),
    ("coverage 0 by distance", 16),
    ("coverage 255", 16),
    ("partial", 16),
)


def pixel_class(word, lane):
    if not (word["clip_mask"] >> lane) & 1:
        return "clipped"
    detail = model.lane_detail(word, lane)
    if not detail["inside"]:
        return "outside a hull edge"
    if detail["zero_gradient"]:
        return "zero gradient"
    margin = (word["half_width"] << 4) + 128 - detail["distance"]
    if margin <= 0:
        return "coverage 0 by distance"
    if margin >= 256:
        return "coverage 255"
    return "partial"


def hex_lines(path):
    lines = []
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        try:
            lines.append(int(text, 16))
        except ValueError:
            raise BreakdownError(f"{path} line {number}: cannot read {text[:40]!r}")
    return lines


def tile_stamps(path):
    """Lane pixels of the tile bench: every stamp on every lane"""
    records = hex_lines(path)
    if not records or records[0] != len(records) - 1:
        raise BreakdownError(f"{path}: the count line does not match the records")
    classes = Counter()
    for record in records[1:]:
        word = model.unpack_broadcast(record & ((1 << model.BROADCAST_BITS) - 1))
        for lane in range(model.LANES):
            expected = (record >> (520 + 8 * lane)) & 0xFF
            if model.lane_pixel(word, lane) != expected:
                raise BreakdownError(f"{path}: the model differs from the vectors on lane {lane}")
            classes[pixel_class(word, lane)] += 1
    return classes, len(records) - 1


def top_case(prefix):
    """Lane pixels of one top bench case: every stamp of every group"""
    prefix = str(prefix)
    triangles = hex_lines(prefix + "_tri.hex")
    table = hex_lines(prefix + "_tab.hex")
    words = hex_lines(prefix + "_cov.hex")
    groups = hex_lines(prefix + "_grp.hex")
    if len(table) != len(triangles):
        raise BreakdownError(f"{prefix}: {len(triangles)} triangles, {len(table)} table rows")
    classes = Counter()
    stamps = 0
    for group in groups:
        clip_x = group & 0xFFFFFFFF
        clip_y = (group >> 32) & 0xFFFFFFFF
        config = {"enable": (group >> 64) & 1,
                  "clip_xmin": clip_x & 0xFFFF, "clip_xmax": clip_x >> 16,
                  "clip_ymin": clip_y & 0xFFFF, "clip_ymax": clip_y >> 16}
        first = (group >> 80) & 0xFFFF
        size = (group >> 96) & 0xFFFF
        if first + size > len(triangles):
            raise BreakdownError(f"{prefix}: a group runs past the {len(triangles)} triangles")
        for index in range(first, first + size):
            state = model.setup(model.unpack_triangle(triangles[index]), config)
            start = table[index] & 0xFFFFFFFF
            walk = model.stamps(state)
            if len(walk) != table[index] >> 32 or start + len(walk) > len(words):
                raise BreakdownError(f"{prefix}: triangle {index} walks {len(walk)} stamps, "
                                     f"the table gives {table[index] >> 32} from word {start}")
            for offset, (sx, sy) in enumerate(walk):
                if model.coverage_word(state, sx, sy) != words[start + offset]:
                    raise BreakdownError(f"{prefix}: the model differs from word {start + offset}")
                word = model.broadcast(state, sx, sy)
                for lane in range(model.LANES):
                    classes[pixel_class(word, lane)] += 1
            stamps += len(walk)
    if stamps != len(words):
        raise BreakdownError(f"{prefix}: the groups walk {stamps} stamps, the case holds {len(words)} words")
    return classes, stamps


# ===========================================================================
# Tables
# ===========================================================================

POWER_HEADER = ["count", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_percent"]


def add(table, key, power):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for position, value in enumerate(power, 1):
        entry[position] += value


def power_columns(entry, total):
    count, internal, switching, leakage, power = entry
    return [count, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.4f}", f"{power:.4f}",
            f"{100.0 * power / total:.2f}"]


def by_power(table):
    return sorted(table.items(), key=lambda item: (-item[1][4], natural(item[0])))


def write_csv(path, source, header, rows):
    with open(path, "w", newline="") as stream:
        stream.write(f"# Generated by scripts/power_breakdown.py from {source}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def check_totals(design, rows, figures, macro_figures):
    """Power of each macro instance, once the table is found complete"""
    names = {row[0] for row in rows}
    missing = sorted(set(design.cell) - names, key=natural)
    if missing:
        raise BreakdownError(f"instances.tsv lacks {len(missing)} instances of the netlist, {missing[0]} first")
    extra = [row[0] for row in rows if row[0] not in design.cell and not PHYSICAL.match(row[1])]
    if extra:
        raise BreakdownError(f"instances.tsv holds {len(extra)} instances that the netlist lacks, {extra[0]} first")

    macro = (0.0, 0.0, 0.0, 0.0)
    if design.macros:
        macro = tuple(macro_figures[name] for name in
                      ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"))
        expected = macro[3] * len(design.macros)
        if abs(expected - figures["macro_power_mw"]) > SUM_TOLERANCE * figures["power_mw"]:
            raise BreakdownError(f"{len(design.macros)} macros at {macro[3]:.4f} mW make {expected:.4f} mW, "
                                 f"report.json gives {figures['macro_power_mw']:.4f} mW")
    total = sum(row[5] for row in rows) + macro[3] * len(design.macros)
    if abs(total - figures["power_mw"]) > SUM_TOLERANCE * figures["power_mw"]:
        raise BreakdownError(f"instances.tsv and macros sum to {total:.4f} mW, "
                             f"report.json gives {figures['power_mw']:.4f} mW")
    return macro


def main():
    parser = argparse.ArgumentParser(description=" ".join(__doc__.split()))
    parser.add_argument("signoff", type=Path, help="sign-off folder of the level (build/signoff/LEVEL)")
    parser.add_argument("--output", required=True, help="prefix of the CSV tables")
    parser.add_argument("--netlist", type=Path, help="final netlist (default: the sign-off layout's final.v)")
    parser.add_argument("--macro", type=Path, help="sign-off folder of the block placed as a macro")
    parser.add_argument("--platform", default=PLATFORM)
    parser.add_argument("--stamps", type=Path, help="tile bench vectors (lane_stamps.hex)")
    parser.add_argument("--case", type=Path, help="top bench case prefix (tests/cases/top/workload)")
    args = parser.parse_args()

    try:
        folder = args.signoff
        figures = read_report(folder)
        rows = read_instances(folder)
        activity = read_activity(folder)
        macro_figures = read_report(args.macro) if args.macro else None
        graph, macros = read_graph(args.netlist or folder / "layout" / "final.v",
                                   args.macro / "layout" / "final.v" if args.macro else None, args.platform)
        design = Design(graph, macros)
        macro = check_totals(design, rows, figures, macro_figures)
        total = figures["power_mw"]
        names = sorted(design.cell, key=natural)

        # Cell classes
        clock_nets = design.clock_nets()
        classes = {}
        class_of = {}
        on_clock = Counter()
        for name, cell, *power in rows:
            if name in design.macros:
                power = macro
            driven = any(net in clock_nets for net in design.outputs.get(name, ()))
            kind = class_of[name] = cell_class(name, cell, driven, macros)
            add(classes, kind, power)
            if driven:
                on_clock[kind] += power[3]
        write_csv(f"{args.output}_classes.csv", folder, ["class"] + POWER_HEADER + ["clock_net_mw"],
                  [[kind] + power_columns(entry, total) + [f"{on_clock[kind]:.4f}"]
                   for kind, entry in by_power(classes)])

        # Units
        unit_of, how = attribute(design, names, {name: own_unit(name) for name in names if own_unit(name)})
        units = {}
        for name, cell, *power in rows:
            if name in design.cell:
                add(units, unit_of[name], macro if name in design.macros else power)
        write_csv(f"{args.output}_units.csv", folder, ["unit"] + POWER_HEADER,
                  [[unit] + power_columns(entry, total) for unit, entry in by_power(units)])

        # Clock gates and the cells behind them
        opened = gate_activity(design, activity)
        gate_of, _ = attribute(design, names, gate_keys(design))
        behind = {}
        flops = Counter()
        flop_power = Counter()
        clock_power = Counter()
        for name, cell, *power in rows:
            if name in design.cell and name not in design.macros:
                gate = gate_of[name]
                add(behind, gate, power)
                if FLOP.match(cell):
                    flops[gate] += 1
                    flop_power[gate] += power[3]
                if class_of[name] in ("clock tree", "clock gates"):
                    clock_power[gate] += power[3]
        gate_rows = []
        for gate in sorted(behind, key=natural):
            clock, gated, fraction, enable = opened.get(gate, (None, None, None, None))
            activity_columns = ["", "", "", ""] if clock is None else \
                [f"{clock:.6g}", f"{gated:.6g}", f"{fraction:.4f}", f"{enable:.4f}"]
            gate_rows.append([gate] + activity_columns + [flops[gate]] + power_columns(behind[gate], total)
                             + [f"{flop_power[gate]:.4f}", f"{clock_power[gate]:.4f}"])
        write_csv(f"{args.output}_gates.csv", folder,
                  ["gate", "clk_transitions_per_s", "gclk_transitions_per_s", "open_fraction", "ena_duty",
                   "flops"] + POWER_HEADER + ["flop_mw", "clock_tree_mw"], gate_rows)

        print(f"power_breakdown: {graph.module.name}, {total:.3f} mW, {len(rows)} instances, "
              f"{len(design.macros)} macros; units by name {how['named']}, downstream {how['downstream']}, "
              f"upstream {how['upstream']}, neither {how['unreached']}")
        for kind, entry in by_power(classes):
            print(f"  class {kind:<32} {entry[0]:>7} {entry[4]:>10.4f} mW")
        for unit, entry in by_power(units)[:20]:
            print(f"  unit  {unit:<32} {entry[0]:>7} {entry[4]:>10.4f} mW")

        # Lane pixels of the bench input
        runs = []
        if args.stamps:
            runs.append((str(args.stamps), *tile_stamps(args.stamps)))
        if args.case:
            runs.append((str(args.case), *top_case(args.case)))
        decided = []
        for run, counts, stamps in runs:
            pixels = sum(counts.values())
            for label, stage in DECIDED:
                decided.append([run, label, stage, counts[label], f"{100.0 * counts[label] / pixels:.2f}"])
            print(f"  pixels {run}: {stamps} stamps, {pixels} lane pixels; "
                  + ", ".join(f"{label} {100.0 * counts[label] / pixels:.1f}%" for label, _ in DECIDED))
        if runs:
            write_csv(f"{args.output}_decided.csv", "model/rast_model.py on " + ", ".join(run[0] for run in runs),
                      ["run", "class", "tile_stage", "lane_pixels", "share_percent"], decided)
    except (BreakdownError, OSError) as error:
        print(f"power_breakdown: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
